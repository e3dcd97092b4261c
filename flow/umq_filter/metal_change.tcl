# Metal revision 1 of umq_filter: CONTROL reads and the ID register
# The gate-level plan is in the specification, section Late changes.

set metal_revision 1
set metal_clusters fab
set metal_clock fab_clk

# existing signals
set metal_sources {
  address_0 {input haddr[0]}
  address_1 {input haddr[1]}
  address_2 {input haddr[2]}
  address_3 {input haddr[3]}
  address_4 {input haddr[4]}
  address_5 {input haddr[5]}
  address_6 {input haddr[6]}
  address_7 {input haddr[7]}
  address_8 {input haddr[8]}
  address_9 {input haddr[9]}
  address_10 {input haddr[10]}
  address_11 {input haddr[11]}
  size_0 {input hsize[0]}
  size_1 {input hsize[1]}
  size_2 {input hsize[2]}
  write {input hwrite}
  error_next {register u_ahb_regs.error_first* D}
  rdata_0 {output hrdata[0]}
  rdata_11 {output hrdata[11]}
  rdata_12 {output hrdata[12]}
}

# new cells, in order: output signal, spare master, input pins
# Inputs left out keep their tie-off, so an AO32 with B1 and B2 tied low is an
# AND3 and a gate with two pins on one signal is a plain OR. A register's
# clock, scan enable and scan input are hooked up by the stage.
set metal_cells {
  any_11_9 AO221x1_ASAP7_75t_R {A1 address_11 A2 address_11 B1 address_10 B2 address_10 C address_9}
  any_8_6 AO221x1_ASAP7_75t_R {A1 address_8 A2 address_8 B1 address_7 B2 address_7 C address_6}
  any_5_2_1 AO221x1_ASAP7_75t_R {A1 address_5 A2 address_5 B1 address_2 B2 address_2 C address_1}
  any_0_size AO221x1_ASAP7_75t_R {A1 address_0 A2 address_0 B1 size_2 B2 size_2 C size_0}
  zero_11_6 NOR2x1_ASAP7_75t_R {A any_11_9 B any_8_6}
  zero_5_0_size NOR2x1_ASAP7_75t_R {A any_5_2_1 B any_0_size}
  word_low AO32x1_ASAP7_75t_R {A1 zero_11_6 A2 zero_5_0_size A3 size_1}
  one_of_3_4 XOR2x2_ASAP7_75t_R {A address_3 B address_4}
  late_miss NAND2x1_ASAP7_75t_R {A word_low B one_of_3_4}
  late_read NOR2x1_ASAP7_75t_R {A late_miss B write}
  error_fixed_n OAI21x1_ASAP7_75t_R {A1 late_miss A2 write B error_next}
  error_fixed INVx1_ASAP7_75t_R {A error_fixed_n}
  read_id_next AO32x1_ASAP7_75t_R {A1 error_next A2 late_read A3 address_4}
  read_id_n SDFHx1_ASAP7_75t_L {D read_id_next}
  read_id INVx1_ASAP7_75t_R {A read_id_n}
  rdata_0_fixed AO32x1_ASAP7_75t_R {A1 rdata_0 A2 rdata_0 A3 rdata_0 B1 read_id B2 read_id}
  rdata_11_n INVx1_ASAP7_75t_R {A rdata_11}
  rdata_11_fixed NAND2x1_ASAP7_75t_R {A rdata_11_n B read_id_n}
  rdata_12_n INVx1_ASAP7_75t_R {A rdata_12}
  rdata_12_fixed NAND2x1_ASAP7_75t_R {A rdata_12_n B read_id_n}
}

# existing pins that move to a new signal
set metal_moves {
  {register u_ahb_regs.error_first* D} error_fixed
  {output hrdata[0]} rdata_0_fixed
  {output hrdata[11]} rdata_11_fixed
  {output hrdata[12]} rdata_12_fixed
}
