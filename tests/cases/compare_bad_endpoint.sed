# An endpoint of shift at FF renamed to an instance that the layout lacks.
/^shift FF hold /s/ \([^ ]*\)\/\([^ /]*\) / \1_missing\/\2 /
