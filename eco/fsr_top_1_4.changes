# Release 1.4: STATUS bits 11:8 (FIFO full history) and ID 0x4653_5202
# Applied by the metal-only ECO stage to release 1.3's routed fsr_top.
# Base nets are named as in release 1.3's database. The read address and
# register flops drive QN, so _02343_ is ~read_address[0], _00002_ is
# ~read_address[1], _00071_ ~fifo_full[0] and so on (doc/metal_eco.rst).

# Status read strobe, read_held & (read_address == STATUS), inverted
# The OAI21 with both A inputs on one net is a NAND2. The strong buffer
# drives the four groups' NOR2s, whose wire a gate alone drove to 341 ps
# of slew at SS, over the limit of 320.
net eco_status_read_local_n
net eco_status_read_n
disconnect spare_g15_oai21/A1
connect spare_g15_oai21/A1 _10206_
disconnect spare_g15_oai21/A2
connect spare_g15_oai21/A2 _10206_
disconnect spare_g15_oai21/B
connect spare_g15_oai21/B _11208_
connect spare_g15_oai21/Y eco_status_read_local_n
disconnect spare_g15_strongbuf/A
connect spare_g15_strongbuf/A eco_status_read_local_n
connect spare_g15_strongbuf/Y eco_status_read_n

# full_seen of slice 0: clear or core reset, inverted
net eco_seen0_hold_n
disconnect spare_g04_nand2/A
connect spare_g04_nand2/A net5554
disconnect spare_g04_nand2/B
connect spare_g04_nand2/B net4142
connect spare_g04_nand2/Y eco_seen0_hold_n

# full_seen of slice 0: next state, ~(!reset_n || clear) & (full_seen | fifo_full[0])
net eco_seen0_next
net eco_seen0_n
disconnect spare_g04_aoi21/A1
connect spare_g04_aoi21/A1 eco_seen0_n
disconnect spare_g04_aoi21/A2
connect spare_g04_aoi21/A2 _00071_
disconnect spare_g04_aoi21/B
connect spare_g04_aoi21/B eco_seen0_hold_n
connect spare_g04_aoi21/Y eco_seen0_next

# full_seen of slice 0: the register, on its group's register leaf
disconnect spare_g04_flop_0/D
connect spare_g04_flop_0/D eco_seen0_next
connect spare_g04_flop_0/QN eco_seen0_n

# full_seen of slice 0: on the scan chain between u_splitter.input_quad[106] and u_splitter.input_quad[248]
disconnect spare_g04_flop_0/SI
connect spare_g04_flop_0/SI _02471_
disconnect spare_g04_flop_0/SE
connect spare_g04_flop_0/SE net4479
disconnect u_splitter.input_quad\[248\]$_DFFE_PP_/SI
connect u_splitter.input_quad\[248\]$_DFFE_PP_/SI eco_seen0_n

# STATUS bit 8: read_data[8] |= status read & fifo_full_seen[0]
net eco_status_seen0
net eco_read_data8
disconnect spare_g04_nor2/A
connect spare_g04_nor2/A eco_status_read_n
disconnect spare_g04_nor2/B
connect spare_g04_nor2/B eco_seen0_n
connect spare_g04_nor2/Y eco_status_seen0
disconnect spare_g04_mux/A1
connect spare_g04_mux/A1 _04619_
disconnect spare_g04_mux/A2
connect spare_g04_mux/A2 _04619_
disconnect spare_g04_mux/B1
connect spare_g04_mux/B1 eco_status_seen0
disconnect spare_g04_mux/B2
connect spare_g04_mux/B2 eco_status_seen0
connect spare_g04_mux/Y eco_read_data8
disconnect u_axi_slave.s_axi_rdata\[8\]$_SDFFCE_PN0P_/D
connect u_axi_slave.s_axi_rdata\[8\]$_SDFFCE_PN0P_/D eco_read_data8

# full_seen of slice 1: clear or core reset, inverted
net eco_seen1_hold_n
disconnect spare_g00_nand2/A
connect spare_g00_nand2/A net5543
disconnect spare_g00_nand2/B
connect spare_g00_nand2/B net4142
connect spare_g00_nand2/Y eco_seen1_hold_n

# full_seen of slice 1: next state, ~(!reset_n || clear) & (full_seen | fifo_full[1])
net eco_seen1_next
net eco_seen1_n
disconnect spare_g00_aoi21/A1
connect spare_g00_aoi21/A1 eco_seen1_n
disconnect spare_g00_aoi21/A2
connect spare_g00_aoi21/A2 _00056_
disconnect spare_g00_aoi21/B
connect spare_g00_aoi21/B eco_seen1_hold_n
connect spare_g00_aoi21/Y eco_seen1_next

# full_seen of slice 1: the register, on its group's register leaf
disconnect spare_g00_flop_0/D
connect spare_g00_flop_0/D eco_seen1_next
connect spare_g00_flop_0/QN eco_seen1_n

# full_seen of slice 1: on the scan chain between g_slice_port[3].u_counters.count[155] and g_slice_port[3].u_counters.count[153]
disconnect spare_g00_flop_0/SI
connect spare_g00_flop_0/SI _01453_
disconnect spare_g00_flop_0/SE
connect spare_g00_flop_0/SE net4487
disconnect g_slice_port\[3\].u_counters.count\[153\]$_SDFF_PP0_/SI
connect g_slice_port\[3\].u_counters.count\[153\]$_SDFF_PP0_/SI eco_seen1_n

# STATUS bit 9: read_data[9] |= status read & fifo_full_seen[1]
net eco_status_seen1
net eco_read_data9
disconnect spare_g00_nor2/A
connect spare_g00_nor2/A eco_status_read_n
disconnect spare_g00_nor2/B
connect spare_g00_nor2/B eco_seen1_n
connect spare_g00_nor2/Y eco_status_seen1
disconnect spare_g00_mux/A1
connect spare_g00_mux/A1 _04628_
disconnect spare_g00_mux/A2
connect spare_g00_mux/A2 _04628_
disconnect spare_g00_mux/B1
connect spare_g00_mux/B1 eco_status_seen1
disconnect spare_g00_mux/B2
connect spare_g00_mux/B2 eco_status_seen1
connect spare_g00_mux/Y eco_read_data9
disconnect u_axi_slave.s_axi_rdata\[9\]$_DFFE_PP_/D
connect u_axi_slave.s_axi_rdata\[9\]$_DFFE_PP_/D eco_read_data9

# full_seen of slice 2: clear or core reset, inverted
net eco_seen2_hold_n
disconnect spare_g08_nand2/A
connect spare_g08_nand2/A _02083_
disconnect spare_g08_nand2/B
connect spare_g08_nand2/B net4142
connect spare_g08_nand2/Y eco_seen2_hold_n

# full_seen of slice 2: next state, ~(!reset_n || clear) & (full_seen | fifo_full[2])
net eco_seen2_next
net eco_seen2_n
disconnect spare_g08_aoi21/A1
connect spare_g08_aoi21/A1 eco_seen2_n
disconnect spare_g08_aoi21/A2
connect spare_g08_aoi21/A2 _00043_
disconnect spare_g08_aoi21/B
connect spare_g08_aoi21/B eco_seen2_hold_n
connect spare_g08_aoi21/Y eco_seen2_next

# full_seen of slice 2: the register, on its group's register leaf
disconnect spare_g08_flop_0/D
connect spare_g08_flop_0/D eco_seen2_next
connect spare_g08_flop_0/QN eco_seen2_n

# full_seen of slice 2: on the scan chain between u_splitter.input_quad[44] and u_splitter.beat_quad[55]
disconnect spare_g08_flop_0/SI
connect spare_g08_flop_0/SI _02410_
disconnect spare_g08_flop_0/SE
connect spare_g08_flop_0/SE net4457
disconnect u_splitter.beat_quad\[55\]$_DFFE_PP_/SI
connect u_splitter.beat_quad\[55\]$_DFFE_PP_/SI eco_seen2_n

# STATUS bit 10: read_data[10] |= status read & fifo_full_seen[2]
net eco_status_seen2
net eco_read_data10
disconnect spare_g08_nor2/A
connect spare_g08_nor2/A eco_status_read_n
disconnect spare_g08_nor2/B
connect spare_g08_nor2/B eco_seen2_n
connect spare_g08_nor2/Y eco_status_seen2
disconnect spare_g08_mux/A1
connect spare_g08_mux/A1 _04618_
disconnect spare_g08_mux/A2
connect spare_g08_mux/A2 _04618_
disconnect spare_g08_mux/B1
connect spare_g08_mux/B1 eco_status_seen2
disconnect spare_g08_mux/B2
connect spare_g08_mux/B2 eco_status_seen2
connect spare_g08_mux/Y eco_read_data10
disconnect u_axi_slave.s_axi_rdata\[10\]$_SDFFCE_PN0P_/D
connect u_axi_slave.s_axi_rdata\[10\]$_SDFFCE_PN0P_/D eco_read_data10

# full_seen of slice 3: clear or core reset, inverted
net eco_seen3_hold_n
disconnect spare_g15_nand2/A
connect spare_g15_nand2/A net4114
disconnect spare_g15_nand2/B
connect spare_g15_nand2/B net4142
connect spare_g15_nand2/Y eco_seen3_hold_n

# full_seen of slice 3: next state, ~(!reset_n || clear) & (full_seen | fifo_full[3])
net eco_seen3_next
net eco_seen3_n
disconnect spare_g15_aoi21/A1
connect spare_g15_aoi21/A1 eco_seen3_n
disconnect spare_g15_aoi21/A2
connect spare_g15_aoi21/A2 _00031_
disconnect spare_g15_aoi21/B
connect spare_g15_aoi21/B eco_seen3_hold_n
connect spare_g15_aoi21/Y eco_seen3_next

# full_seen of slice 3: the register, on its group's register leaf
disconnect spare_g15_flop_0/D
connect spare_g15_flop_0/D eco_seen3_next
connect spare_g15_flop_0/QN eco_seen3_n

# full_seen of slice 3: on the scan chain between u_splitter.input_owner[0] and u_splitter.input_quad[136]
disconnect spare_g15_flop_0/SI
connect spare_g15_flop_0/SI _02428_
disconnect spare_g15_flop_0/SE
connect spare_g15_flop_0/SE net4489
disconnect u_splitter.input_quad\[136\]$_DFFE_PP_/SI
connect u_splitter.input_quad\[136\]$_DFFE_PP_/SI eco_seen3_n

# STATUS bit 11: read_data[11] |= status read & fifo_full_seen[3]
net eco_status_seen3
net eco_read_data11
disconnect spare_g15_nor2/A
connect spare_g15_nor2/A eco_status_read_n
disconnect spare_g15_nor2/B
connect spare_g15_nor2/B eco_seen3_n
connect spare_g15_nor2/Y eco_status_seen3
disconnect spare_g15_mux/A1
connect spare_g15_mux/A1 _04617_
disconnect spare_g15_mux/A2
connect spare_g15_mux/A2 _04617_
disconnect spare_g15_mux/B1
connect spare_g15_mux/B1 eco_status_seen3
disconnect spare_g15_mux/B2
connect spare_g15_mux/B2 eco_status_seen3
connect spare_g15_mux/Y eco_read_data11
disconnect u_axi_slave.s_axi_rdata\[11\]$_SDFFCE_PN0P_/D
connect u_axi_slave.s_axi_rdata\[11\]$_SDFFCE_PN0P_/D eco_read_data11

# ID bit 1: IDENTIFICATION[1] is now 1, so the ID read (address 0) adds it
net eco_read_data1_low
disconnect spare_g13_mux/A1
connect spare_g13_mux/A1 _11440_
disconnect spare_g13_mux/A2
connect spare_g13_mux/A2 _11440_
disconnect spare_g13_mux/B1
connect spare_g13_mux/B1 _02343_
disconnect spare_g13_mux/B2
connect spare_g13_mux/B2 _00002_
connect spare_g13_mux/Y eco_read_data1_low
disconnect _25338_/A2
connect _25338_/A2 eco_read_data1_low

# ID bit 0: IDENTIFICATION[0] is now 0, so CONTROL's wave_beats[0] needs
# address 1 exactly and STATUS's fifo_not_empty[0] address 2 exactly
net eco_control_read
disconnect spare_g13_nor2/A
connect spare_g13_nor2/A _10135_
disconnect spare_g13_nor2/B
connect spare_g13_nor2/B net4113
connect spare_g13_nor2/Y eco_control_read
disconnect _25376_/A2
connect _25376_/A2 eco_control_read
disconnect _25375_/A2
connect _25375_/A2 net4003
disconnect _25375_/B
connect _25375_/B _11208_
