# The first correction gate computes NOR where it should compute NAND
0,/^  NAND2x1_ASAP7_75t_R eco_fix[0-9]* /{
/^  NAND2x1_ASAP7_75t_R eco_fix[0-9]* /s/^  NAND2x1_ASAP7_75t_R /  NOR2x1_ASAP7_75t_R /
}
