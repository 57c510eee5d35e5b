# Spare group mix

# Kind, master and count of each cell of a group
# Gates are RVT, which leaks least while idle. The flops and the strong
# buffer are LVT, like the registers and repair buffers they would join.
set spare_mix {
  flop      SDFHx1_ASAP7_75t_L  2
  nand2     NAND2x1_ASAP7_75t_R 1
  nor2      NOR2x1_ASAP7_75t_R  1
  aoi21     AOI21x1_ASAP7_75t_R 1
  oai21     OAI21x1_ASAP7_75t_R 1
  xor2      XOR2x1_ASAP7_75t_R  1
  mux       AO22x1_ASAP7_75t_R  1
  inv       INVx2_ASAP7_75t_R   1
  buf       BUFx2_ASAP7_75t_R   1
  strongbuf BUFx6f_ASAP7_75t_L  1
  tielo     TIELOx1_ASAP7_75t_R 1
}
