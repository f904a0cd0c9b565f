# release 2.1 on release 2.0's spare cells: STATUS[24] (a lap past position 504) and the metal revision ID[3:1]
# gate NAME SPARE PIN=NET...   a spare's pins moved to nets of the routed netlist, or to new eco_* nets
# move NAME INST/PIN NET       a pin of the routed netlist moved to a new net
# net NET DRIVER/PIN MASTER     a net of release 2.0 that the list taps, with the driver it must have there
# pins not named keep their tie; the revision steps by moving A2 of id1_n, id2_n or id3_n between the group's
# tie-low and tie-high nets
gate  wrap        spare_g17_inv_1_0                  A=_043698_ Y=eco_wrap
gate  lap_set     spare_g17_nor3_1_0                 A=_003967_ B=_004205_ C=eco_wrap Y=eco_lap_set
gate  lap_keep    spare_g23_nand2_1_0                A=_018165_ B=u_cfg_port.creq_wdata[3] Y=eco_lap_keep
gate  lap_flag    spare_g20_sdfrbpq_1_0              D=eco_lap_next RESET_B=net21946 Q=eco_lap_seen
gate  lap_next_n  spare_g20_a21oi_1_0                A1=eco_lap_seen A2=eco_lap_keep B1=eco_lap_set Y=eco_lap_next_n
gate  lap_next    spare_g20_inv_1_0                  A=eco_lap_next_n Y=eco_lap_next
gate  status24_n  spare_g23_a21oi_1_0                A1=_018409_ A2=eco_lap_seen B1=_033288_ Y=eco_status24_n
gate  status24    spare_g23_inv_1_0                  A=eco_status24_n Y=eco_status24
move  status24    u_cfg_port.rdata_hold[24]$_DFFE_PP0P_/D eco_status24
gate  id_select   spare_g21_inv_1_0                  A=_024317_ Y=eco_id_select
gate  id1_n       spare_g23_a21oi_1_1                A1=eco_id_select A2=spare_g23_high_0 B1=_033273_ Y=eco_id1_n
gate  id1         spare_g23_inv_1_1                  A=eco_id1_n Y=eco_id1
move  id1         u_cfg_port.rdata_hold[1]$_DFFE_PP0P_/D eco_id1
gate  id2_n       spare_g24_a21oi_1_0                A1=eco_id_select B1=_029802_ Y=eco_id2_n
gate  id2         spare_g24_inv_1_0                  A=eco_id2_n Y=eco_id2
move  id2         u_cfg_port.rdata_hold[2]$_DFFE_PP0P_/D eco_id2
gate  id3_n       spare_g24_a21oi_1_1                A1=eco_id_select B1=_037983_ Y=eco_id3_n
gate  id3         spare_g24_inv_1_1                  A=eco_id3_n Y=eco_id3
move  id3         u_cfg_port.rdata_hold[3]$_DFFE_PP0P_/D eco_id3

# release 2.0's nets, found by simulating its routed netlist; the equivalence proof settles their function
net   _003967_                 _050981_/Y                               sg13g2_inv_1
net   _004205_                 _051219_/Y                               sg13g2_nand2_1
net   _043698_                 _090766_/X                               sg13g2_a21o_2
net   _018165_                 _065233_/Y                               sg13g2_inv_1
net   u_cfg_port.creq_wdata[3] u_cfg_port.creq_wdata[3]$_DFFE_PP0P_/Q   sg13g2_sdfrbpq_1
net   _018409_                 _065477_/Y                               sg13g2_nor2_1
net   _024317_                 _071385_/X                               sg13g2_or2_1
net   _033288_                 _080356_/Y                               sg13g2_a21oi_1
net   _033273_                 _080341_/Y                               sg13g2_nor2_1
net   _029802_                 _076870_/Y                               sg13g2_a21oi_1
net   _037983_                 _085051_/Y                               sg13g2_a21oi_1
net   net21946                 fanout22471/X                            sg13g2_buf_1
