# SPARE CELLS
# Ten groups for later metal-only fixes: a grid of four columns by two rows south of the memory
# row, and two groups in the link band, west over the ingress and east over the egress. Each
# group has the cells below, all RVT, with every input on one tie cell of its own. The
# flip-flops are scan flops, as every other flop is, and their clock, scan enable and scan
# input are tied too, so they stay off the trees and the chains until a fix takes them.
set spare_cells {
  INVx2_ASAP7_75t_R    2
  BUFx2_ASAP7_75t_R    2
  NAND2x1_ASAP7_75t_R  2
  NOR2x1_ASAP7_75t_R   2
  AND2x2_ASAP7_75t_R   1
  OR2x2_ASAP7_75t_R    1
  XOR2x1_ASAP7_75t_R   1
  AOI22x1_ASAP7_75t_R  1
  OAI22x1_ASAP7_75t_R  1
  SDFHx1_ASAP7_75t_R   2
}
set spare_tie_cell TIELOx1_ASAP7_75t_R
set spare_columns 4
set spare_rows 2
