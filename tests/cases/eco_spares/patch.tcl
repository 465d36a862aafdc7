# A small patch in the form that flow/eco_netlist.py writes: a new register and two gates near the register block
set eco_nets {
  {eco_net_1}
  {eco_net_2}
  {eco_net_3}
}
set eco_registers {
  {{u_ring.u_registers.lost_q} DFFHQNx1_ASAP7_75t_R {D {eco_net_2} QN {eco_net_3}}}
}
set eco_cells {
  {eco_cell_1 AND2x2_ASAP7_75t_R {A {count_qn} B {valid_qn} Y {eco_net_1}}}
  {eco_cell_2 AO32x1_ASAP7_75t_R {A1 {eco_net_1} A2 {eco_net_1} A3 {count_qn} B1 {eco_net_3} B2 {valid_qn} Y {eco_net_2}}}
}
set eco_rewired {
  {{u_ring.response_q} D {eco_net_3}}
}
set eco_swept {
}
