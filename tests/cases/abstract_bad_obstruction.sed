# M6 is no longer blocked.
/^  OBS$/,/^  END$/{/LAYER M6 ;/{N;d}}
