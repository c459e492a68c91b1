# Release 1.4: connections of the metal-only fix on release 1.3's routed layout
#
# One line for each pin that the fix connects. A tap is a net of release 1.3's final netlist, whose
# combinational nets synthesis named, so each is given with what it carries. A new net is made by the
# fix. The pins of a used cell that are not listed stay on the group's tie net. Three rows that are not
# spare cells move the D pins of existing registers onto new nets. An AOI22 with both inputs of each
# pair on one net serves as a NOR2, and a NAND2 with both inputs on one net as an inverter.
#
#group instance                           pin  net                  kind  note
g44    spare_g44_nor0                     A    _18018_              tap   lane 7: relu sends the value to the zero point
g44    spare_g44_nor0                     B    _18054_              tap   lane 7: zero-point sum not below -128, where relu leaves it
g44    spare_g44_nor0                     Y    clip7_low            new   lane 7: clipped below
g44    spare_g44_aoi0                     A1   clip7_low            new
g44    spare_g44_aoi0                     A2   clip7_low            new
g44    spare_g44_aoi0                     B1   _18056_              tap   lane 7: zero-point sum above 127
g44    spare_g44_aoi0                     B2   _18056_              tap
g44    spare_g44_aoi0                     Y    clip7_n              new   lane 7: not clipped
g44    spare_g44_nor1                     A    clip7_n              new
g44    spare_g44_nor1                     B    _11600_              tap   core reset, active high
g44    spare_g44_nor1                     Y    clip7_d              new   lane 7: clip decision, held low in reset
g44    spare_g44_flop0                    D    clip7_d              new   lane 7: clip register on core_clk
g44    spare_g44_flop0                    QN   scan_chain7_34764    tap   scan output, unchanged
g35    spare_g35_nor0                     A    _18072_              tap   lane 6: relu sends the value to the zero point
g35    spare_g35_nor0                     B    _18107_              tap   lane 6: zero-point sum not below -128, where relu leaves it
g35    spare_g35_nor0                     Y    clip6_low            new   lane 6: clipped below
g35    spare_g35_aoi0                     A1   clip6_low            new
g35    spare_g35_aoi0                     A2   clip6_low            new
g35    spare_g35_aoi0                     B1   _18110_              tap   lane 6: zero-point sum above 127
g35    spare_g35_aoi0                     B2   _18110_              tap
g35    spare_g35_aoi0                     Y    clip6_n              new   lane 6: not clipped
g35    spare_g35_nor1                     A    clip6_n              new
g35    spare_g35_nor1                     B    net4615              tap   core reset, active high
g35    spare_g35_nor1                     Y    clip6_d              new   lane 6: clip decision, held low in reset
g35    spare_g35_flop0                    D    clip6_d              new   lane 6: clip register on core_clk
g35    spare_g35_flop0                    QN   scan_chain4_34620    tap   scan output, unchanged
g27    spare_g27_nor0                     A    _17908_              tap   lane 5: relu sends the value to the zero point
g27    spare_g27_nor0                     B    _17944_              tap   lane 5: zero-point sum not below -128, where relu leaves it
g27    spare_g27_nor0                     Y    clip5_low            new   lane 5: clipped below
g27    spare_g27_aoi0                     A1   clip5_low            new
g27    spare_g27_aoi0                     A2   clip5_low            new
g27    spare_g27_aoi0                     B1   _17946_              tap   lane 5: zero-point sum above 127
g27    spare_g27_aoi0                     B2   _17946_              tap
g27    spare_g27_aoi0                     Y    clip5_n              new   lane 5: not clipped
g27    spare_g27_nor1                     A    clip5_n              new
g27    spare_g27_nor1                     B    net2157              tap   core reset, active high
g27    spare_g27_nor1                     Y    clip5_d              new   lane 5: clip decision, held low in reset
g29    spare_g29_flop1                    D    clip5_d              new   lane 5: clip register on core_clk
g29    spare_g29_flop1                    QN   scan_chain4_34527    tap   scan output, unchanged
g29    spare_g29_nor0                     A    _17963_              tap   lane 4: relu sends the value to the zero point
g29    spare_g29_nor0                     B    _17999_              tap   lane 4: zero-point sum not below -128, where relu leaves it
g29    spare_g29_nor0                     Y    clip4_low            new   lane 4: clipped below
g29    spare_g29_aoi0                     A1   clip4_low            new
g29    spare_g29_aoi0                     A2   clip4_low            new
g29    spare_g29_aoi0                     B1   _18001_              tap   lane 4: zero-point sum above 127
g29    spare_g29_aoi0                     B2   _18001_              tap
g29    spare_g29_aoi0                     Y    clip4_n              new   lane 4: not clipped
g29    spare_g29_nor1                     A    clip4_n              new
g29    spare_g29_nor1                     B    net4613              tap   core reset, active high
g29    spare_g29_nor1                     Y    clip4_d              new   lane 4: clip decision, held low in reset
g29    spare_g29_flop0                    D    clip4_d              new   lane 4: clip register on core_clk
g29    spare_g29_flop0                    QN   scan_chain4_34524    tap   scan output, unchanged
g22    spare_g22_nor0                     A    _17799_              tap   lane 3: relu sends the value to the zero point
g22    spare_g22_nor0                     B    _17834_              tap   lane 3: zero-point sum not below -128, where relu leaves it
g22    spare_g22_nor0                     Y    clip3_low            new   lane 3: clipped below
g22    spare_g22_aoi0                     A1   clip3_low            new
g22    spare_g22_aoi0                     A2   clip3_low            new
g22    spare_g22_aoi0                     B1   _17836_              tap   lane 3: zero-point sum above 127
g22    spare_g22_aoi0                     B2   _17836_              tap
g22    spare_g22_aoi0                     Y    clip3_n              new   lane 3: not clipped
g22    spare_g22_nor1                     A    clip3_n              new
g22    spare_g22_nor1                     B    net2173              tap   core reset, active high
g22    spare_g22_nor1                     Y    clip3_d              new   lane 3: clip decision, held low in reset
g23    spare_g23_flop1                    D    clip3_d              new   lane 3: clip register on core_clk
g23    spare_g23_flop1                    QN   scan_chain2_34431    tap   scan output, unchanged
g23    spare_g23_nor0                     A    _17853_              tap   lane 2: relu sends the value to the zero point
g23    spare_g23_nor0                     B    _17889_              tap   lane 2: zero-point sum not below -128, where relu leaves it
g23    spare_g23_nor0                     Y    clip2_low            new   lane 2: clipped below
g23    spare_g23_aoi0                     A1   clip2_low            new
g23    spare_g23_aoi0                     A2   clip2_low            new
g23    spare_g23_aoi0                     B1   _17891_              tap   lane 2: zero-point sum above 127
g23    spare_g23_aoi0                     B2   _17891_              tap
g23    spare_g23_aoi0                     Y    clip2_n              new   lane 2: not clipped
g23    spare_g23_nor1                     A    clip2_n              new
g23    spare_g23_nor1                     B    net2173              tap   core reset, active high
g23    spare_g23_nor1                     Y    clip2_d              new   lane 2: clip decision, held low in reset
g23    spare_g23_flop0                    D    clip2_d              new   lane 2: clip register on core_clk
g23    spare_g23_flop0                    QN   scan_chain2_34428    tap   scan output, unchanged
g17    spare_g17_nor0                     A    _17724_              tap   lane 1: relu sends the value to the zero point
g17    spare_g17_nor0                     B    _17717_              tap   lane 1: zero-point sum not below -128, where relu leaves it
g17    spare_g17_nor0                     Y    clip1_low            new   lane 1: clipped below
g17    spare_g17_aoi0                     A1   clip1_low            new
g17    spare_g17_aoi0                     A2   clip1_low            new
g17    spare_g17_aoi0                     B1   _17720_              tap   lane 1: zero-point sum above 127
g17    spare_g17_aoi0                     B2   _17720_              tap
g17    spare_g17_aoi0                     Y    clip1_n              new   lane 1: not clipped
g17    spare_g17_nor1                     A    clip1_n              new
g17    spare_g17_nor1                     B    net2161              tap   core reset, active high
g17    spare_g17_nor1                     Y    clip1_d              new   lane 1: clip decision, held low in reset
g17    spare_g17_flop0                    D    clip1_d              new   lane 1: clip register on core_clk
g17    spare_g17_flop0                    QN   scan_chain2_34332    tap   scan output, unchanged
g15    spare_g15_nor0                     A    _17744_              tap   lane 0: relu sends the value to the zero point
g15    spare_g15_nor0                     B    _17780_              tap   lane 0: zero-point sum not below -128, where relu leaves it
g15    spare_g15_nor0                     Y    clip0_low            new   lane 0: clipped below
g15    spare_g15_aoi0                     A1   clip0_low            new
g15    spare_g15_aoi0                     A2   clip0_low            new
g15    spare_g15_aoi0                     B1   _17782_              tap   lane 0: zero-point sum above 127
g15    spare_g15_aoi0                     B2   _17782_              tap
g15    spare_g15_aoi0                     Y    clip0_n              new   lane 0: not clipped
g15    spare_g15_nor1                     A    clip0_n              new
g15    spare_g15_nor1                     B    net2161              tap   core reset, active high
g15    spare_g15_nor1                     Y    clip0_d              new   lane 0: clip decision, held low in reset
g17    spare_g17_flop1                    D    clip0_d              new   lane 0: clip register on core_clk
g17    spare_g17_flop1                    QN   scan_chain2_34335    tap   scan output, unchanged
g44    spare_g44_buf0                     A    scan_chain7_34764    tap   lane 7 clip register, inverted
g44    spare_g44_buf0                     Y    clip_chain7          new   repeater
g35    spare_g35_nand0                    A    clip_chain7          new
g35    spare_g35_nand0                    B    scan_chain4_34620    tap   lane 6 clip register, inverted
g35    spare_g35_nand0                    Y    clip_chain6          new   lanes 7 and 6 clipped
g29    spare_g29_nand0                    A    scan_chain4_34524    tap   lane 4 clip register, inverted
g29    spare_g29_nand0                    B    scan_chain4_34527    tap   lane 5 clip register, inverted
g29    spare_g29_nand0                    Y    clip_pair2           new   lanes 4 and 5 clipped
g29    spare_g29_aoi1                     A1   clip_chain6          new
g29    spare_g29_aoi1                     A2   clip_chain6          new
g29    spare_g29_aoi1                     B1   clip_pair2           new
g29    spare_g29_aoi1                     B2   clip_pair2           new
g29    spare_g29_aoi1                     Y    clip_chain4_n        new   no clip in lanes 7 to 4
g23    spare_g23_nand0                    A    scan_chain2_34428    tap   lane 2 clip register, inverted
g23    spare_g23_nand0                    B    scan_chain2_34431    tap   lane 3 clip register, inverted
g23    spare_g23_nand0                    Y    clip_pair1           new   lanes 2 and 3 clipped
g23    spare_g23_inv0                     A    clip_pair1           new
g23    spare_g23_inv0                     Y    clip_pair1_n         new
g23    spare_g23_nand1                    A    clip_chain4_n        new
g23    spare_g23_nand1                    B    clip_pair1_n         new
g23    spare_g23_nand1                    Y    clip_chain2          new   lanes 7 to 2 clipped
g17    spare_g17_nand0                    A    scan_chain2_34335    tap   lane 0 clip register, inverted
g17    spare_g17_nand0                    B    scan_chain2_34332    tap   lane 1 clip register, inverted
g17    spare_g17_nand0                    Y    clip_pair0           new   lanes 0 and 1 clipped
g17    spare_g17_aoi1                     A1   clip_chain2          new
g17    spare_g17_aoi1                     A2   clip_chain2          new
g17    spare_g17_aoi1                     B1   clip_pair0           new
g17    spare_g17_aoi1                     B2   clip_pair0           new
g17    spare_g17_aoi1                     Y    clip_chain0_n        new   no clip in any lane
g17    spare_g17_buf0                     A    clip_chain0_n        new
g17    spare_g17_buf0                     Y    clip_none            new   repeater
g29    spare_g29_buf0                     A    net865               tap   S9 last-split tag (write enable), inverted
g29    spare_g29_buf0                     Y    clip_write_n2        new   repeater
g23    spare_g23_buf0                     A    clip_write_n2        new
g23    spare_g23_buf0                     Y    clip_write_n1        new   repeater
g17    spare_g17_inv0                     A    clip_write_n1        new
g17    spare_g17_inv0                     Y    clip_write           new   repeater, two inverters
g17    spare_g17_inv1                     A    clip_write           new
g17    spare_g17_inv1                     Y    clip_write_n         new
g08    spare_g08_nand0                    A    _11882_              tap   command valid and not a parameter access
g08    spare_g08_nand0                    B    _11877_              tap   command address is STATUS
g08    spare_g08_nand0                    Y    clip_sample_n        new   no STATUS sample
g08    spare_g08_inv0                     A    scan_chain0_34188    tap   flag register, inverted
g08    spare_g08_inv0                     Y    clip_flag            new   flag
g08    spare_g08_nor0                     A    clip_none            new
g08    spare_g08_nor0                     B    clip_write_n         new
g08    spare_g08_nor0                     Y    clip_set             new   a clipped row is written
g08    spare_g08_aoi0                     A1   clip_set             new
g08    spare_g08_aoi0                     A2   clip_set             new
g08    spare_g08_aoi0                     B1   clip_flag            new
g08    spare_g08_aoi0                     B2   clip_sample_n        new
g08    spare_g08_aoi0                     Y    clip_next_n          new   neither set nor held
g08    spare_g08_nor1                     A    clip_next_n          new
g08    spare_g08_nor1                     B    net4611              tap   core reset, active high
g08    spare_g08_nor1                     Y    clip_flag_d          new   next flag
g08    spare_g08_flop0                    D    clip_flag_d          new   flag register on core_clk
g08    spare_g08_flop0                    QN   scan_chain0_34188    tap   scan output, unchanged
g08    spare_g08_inv1                     A    _11945_              tap   old D of u_command.cmd_rdata[2]
g08    spare_g08_inv1                     Y    clip_read_old_n      new
g08    spare_g08_oai0                     A1   clip_sample_n        new
g08    spare_g08_oai0                     A2   scan_chain0_34188    tap   flag register, inverted
g08    spare_g08_oai0                     B1   clip_read_old_n      new
g08    spare_g08_oai0                     B2   clip_read_old_n      new
g08    spare_g08_oai0                     Y    clip_read_d          new   old D, or the flag on a STATUS sample
-      u_command.cmd_rdata[2]$_DFFE_PP_   D    clip_read_d          new   STATUS bit 2 in the read data
g08    spare_g08_xor0                     A    _11721_              tap   old D of u_apb.apb_prdata[0]
g08    spare_g08_xor0                     B    _11718_              tap   ID read starts, out of APB reset
g08    spare_g08_xor0                     Y    id_bit0_d            new   ID bit 0 cleared
-      u_apb.apb_prdata[0]$_DFFE_PP_      D    id_bit0_d            new
g08    spare_g08_aoi1                     A1   _11723_              tap   old D of u_apb.apb_prdata[1]
g08    spare_g08_aoi1                     A2   _11723_              tap
g08    spare_g08_aoi1                     B1   _11718_              tap   ID read starts, out of APB reset
g08    spare_g08_aoi1                     B2   _11718_              tap
g08    spare_g08_aoi1                     Y    id_bit1_n            new
g08    spare_g08_nand1                    A    id_bit1_n            new
g08    spare_g08_nand1                    B    id_bit1_n            new
g08    spare_g08_nand1                    Y    id_bit1_d            new   ID bit 1 set
-      u_apb.apb_prdata[1]$_DFFE_PP_      D    id_bit1_d            new
