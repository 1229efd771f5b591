# An endpoint of shift at FF renamed to a register that the layout lacks.
/^shift FF hold /s/ \([^ ]*\)\/\([A-Z]*\) / \1_missing\/\2 /
