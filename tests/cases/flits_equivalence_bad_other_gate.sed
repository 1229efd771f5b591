# An inverter is added before the D pin of u_apb_regs.cfg_mask[2], a register behind the bank's clock gate that the ECO must leave alone.
# expect other u_apb_regs.cfg_mask[2]
/\\u_apb_regs\.cfg_mask\[2\]\$[A-Za-z0-9_]*  *(/{
  :statement
  /;/!{
    N
    b statement
  }
  s/\.D(\([^)]*\))\(.*\);/.D(flits_bad_data)\2;\n  INVx1_ASAP7_75t_R flits_bad_inverter (.A(\1), .Y(flits_bad_data));\n  wire flits_bad_data;/
}
