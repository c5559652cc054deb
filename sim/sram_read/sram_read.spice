Port 1 read time of sky130_sram_1kbyte_1rw1r_8x1024_8, reduced array
* ==============================================================================
* sram_read.spice    Port 1 read path of the combiner SRAM
* ==============================================================================

* ------------------------------------------------------------------------------
* Corner, array and cell states
* ------------------------------------------------------------------------------
* run.sh writes these files into the working folder. corner.spice holds the
* models, the macro netlist, .temp and vsupply. wiring.spice is empty, or holds
* the array wiring capacitance that the kit's netlist lacks.
.include corner.spice
.include array.spice
.include cells.ic
.include wiring.spice

.param period = 13.333n
.param ramp   = 0.1n
.param start  = 0.5n
.param half   = {vsupply/2}
.param cload  = 6.89f
.param cycle2 = {start+period}
.param tstop  = {start+2*period+1.8n}

vvccd1 vccd1 0 {vsupply}

* ------------------------------------------------------------------------------
* Port 1 control and input registers
* ------------------------------------------------------------------------------
xcontrol1 csb1 clk1 rbl_bl1 s_en1 p_en_bar1 wl_en1 clk_buf1 vccd1 0
+ control_logic_r
xrow1 addr1_3 addr1_4 addr1_5 addr1_6 addr1_7 addr1_8 addr1_9
+ a1_3 a1_4 a1_5 a1_6 a1_7 a1_8 a1_9 clk_buf1 vccd1 0 row_addr_dff
xcolumn1 addr1_0 addr1_1 addr1_2 a1_0 a1_1 a1_2 clk_buf1 vccd1 0 col_addr_dff

* ------------------------------------------------------------------------------
* Port 1 row and column decoders
* ------------------------------------------------------------------------------
xaddress1 a1_3 a1_4 a1_5 a1_6 a1_7 a1_8 a1_9 wl_en1
+ wl_1_0 wl_1_1 wl_1_2 wl_1_3 wl_1_4 wl_1_5 wl_1_6 wl_1_7
+ wl_1_8 wl_1_9 wl_1_10 wl_1_11 wl_1_12 wl_1_13 wl_1_14 wl_1_15
+ wl_1_16 wl_1_17 wl_1_18 wl_1_19 wl_1_20 wl_1_21 wl_1_22 wl_1_23
+ wl_1_24 wl_1_25 wl_1_26 wl_1_27 wl_1_28 wl_1_29 wl_1_30 wl_1_31
+ wl_1_32 wl_1_33 wl_1_34 wl_1_35 wl_1_36 wl_1_37 wl_1_38 wl_1_39
+ wl_1_40 wl_1_41 wl_1_42 wl_1_43 wl_1_44 wl_1_45 wl_1_46 wl_1_47
+ wl_1_48 wl_1_49 wl_1_50 wl_1_51 wl_1_52 wl_1_53 wl_1_54 wl_1_55
+ wl_1_56 wl_1_57 wl_1_58 wl_1_59 wl_1_60 wl_1_61 wl_1_62 wl_1_63
+ wl_1_64 wl_1_65 wl_1_66 wl_1_67 wl_1_68 wl_1_69 wl_1_70 wl_1_71
+ wl_1_72 wl_1_73 wl_1_74 wl_1_75 wl_1_76 wl_1_77 wl_1_78 wl_1_79
+ wl_1_80 wl_1_81 wl_1_82 wl_1_83 wl_1_84 wl_1_85 wl_1_86 wl_1_87
+ wl_1_88 wl_1_89 wl_1_90 wl_1_91 wl_1_92 wl_1_93 wl_1_94 wl_1_95
+ wl_1_96 wl_1_97 wl_1_98 wl_1_99 wl_1_100 wl_1_101 wl_1_102 wl_1_103
+ wl_1_104 wl_1_105 wl_1_106 wl_1_107 wl_1_108 wl_1_109 wl_1_110 wl_1_111
+ wl_1_112 wl_1_113 wl_1_114 wl_1_115 wl_1_116 wl_1_117 wl_1_118 wl_1_119
+ wl_1_120 wl_1_121 wl_1_122 wl_1_123 wl_1_124 wl_1_125 wl_1_126 wl_1_127
+ rbl_wl1 vccd1 0 port_address_0
xselect1 a1_0 a1_1 a1_2 sel1_0 sel1_1 sel1_2 sel1_3 sel1_4 sel1_5 sel1_6 sel1_7
+ vccd1 0 hierarchical_predecode3x8_0

* ------------------------------------------------------------------------------
* Port 1 precharge, column mux and sense amplifiers
* ------------------------------------------------------------------------------
xdata1 rbl_bl1 rbl_br1
+ bl_1_0 br_1_0 bl_1_1 br_1_1 bl_1_2 br_1_2 bl_1_3 br_1_3
+ bl_1_4 br_1_4 bl_1_5 br_1_5 bl_1_6 br_1_6 bl_1_7 br_1_7
+ bl_1_8 br_1_8 bl_1_9 br_1_9 bl_1_10 br_1_10 bl_1_11 br_1_11
+ bl_1_12 br_1_12 bl_1_13 br_1_13 bl_1_14 br_1_14 bl_1_15 br_1_15
+ bl_1_16 br_1_16 bl_1_17 br_1_17 bl_1_18 br_1_18 bl_1_19 br_1_19
+ bl_1_20 br_1_20 bl_1_21 br_1_21 bl_1_22 br_1_22 bl_1_23 br_1_23
+ bl_1_24 br_1_24 bl_1_25 br_1_25 bl_1_26 br_1_26 bl_1_27 br_1_27
+ bl_1_28 br_1_28 bl_1_29 br_1_29 bl_1_30 br_1_30 bl_1_31 br_1_31
+ bl_1_32 br_1_32 bl_1_33 br_1_33 bl_1_34 br_1_34 bl_1_35 br_1_35
+ bl_1_36 br_1_36 bl_1_37 br_1_37 bl_1_38 br_1_38 bl_1_39 br_1_39
+ bl_1_40 br_1_40 bl_1_41 br_1_41 bl_1_42 br_1_42 bl_1_43 br_1_43
+ bl_1_44 br_1_44 bl_1_45 br_1_45 bl_1_46 br_1_46 bl_1_47 br_1_47
+ bl_1_48 br_1_48 bl_1_49 br_1_49 bl_1_50 br_1_50 bl_1_51 br_1_51
+ bl_1_52 br_1_52 bl_1_53 br_1_53 bl_1_54 br_1_54 bl_1_55 br_1_55
+ bl_1_56 br_1_56 bl_1_57 br_1_57 bl_1_58 br_1_58 bl_1_59 br_1_59
+ bl_1_60 br_1_60 bl_1_61 br_1_61 bl_1_62 br_1_62 bl_1_63 br_1_63
+ dout1_0 dout1_1 dout1_2 dout1_3 dout1_4 dout1_5 dout1_6 dout1_7
+ sel1_0 sel1_1 sel1_2 sel1_3 sel1_4 sel1_5 sel1_6 sel1_7
+ s_en1 p_en_bar1 vccd1 0 port_data_0

* ------------------------------------------------------------------------------
* Replica columns and dummy rows
* ------------------------------------------------------------------------------
* Port 0 is left out, so its word lines are tied low and its bit lines high.
xreplica1 vccd1 rbl_bl1 vccd1 rbl_br1
+ 0 0 0 wl_1_0 0 wl_1_1 0 wl_1_2 0 wl_1_3 0 wl_1_4 0 wl_1_5 0 wl_1_6
+ 0 wl_1_7 0 wl_1_8 0 wl_1_9 0 wl_1_10 0 wl_1_11 0 wl_1_12 0 wl_1_13 0 wl_1_14
+ 0 wl_1_15 0 wl_1_16 0 wl_1_17 0 wl_1_18 0 wl_1_19 0 wl_1_20 0 wl_1_21 0 wl_1_22
+ 0 wl_1_23 0 wl_1_24 0 wl_1_25 0 wl_1_26 0 wl_1_27 0 wl_1_28 0 wl_1_29 0 wl_1_30
+ 0 wl_1_31 0 wl_1_32 0 wl_1_33 0 wl_1_34 0 wl_1_35 0 wl_1_36 0 wl_1_37 0 wl_1_38
+ 0 wl_1_39 0 wl_1_40 0 wl_1_41 0 wl_1_42 0 wl_1_43 0 wl_1_44 0 wl_1_45 0 wl_1_46
+ 0 wl_1_47 0 wl_1_48 0 wl_1_49 0 wl_1_50 0 wl_1_51 0 wl_1_52 0 wl_1_53 0 wl_1_54
+ 0 wl_1_55 0 wl_1_56 0 wl_1_57 0 wl_1_58 0 wl_1_59 0 wl_1_60 0 wl_1_61 0 wl_1_62
+ 0 wl_1_63 0 wl_1_64 0 wl_1_65 0 wl_1_66 0 wl_1_67 0 wl_1_68 0 wl_1_69 0 wl_1_70
+ 0 wl_1_71 0 wl_1_72 0 wl_1_73 0 wl_1_74 0 wl_1_75 0 wl_1_76 0 wl_1_77 0 wl_1_78
+ 0 wl_1_79 0 wl_1_80 0 wl_1_81 0 wl_1_82 0 wl_1_83 0 wl_1_84 0 wl_1_85 0 wl_1_86
+ 0 wl_1_87 0 wl_1_88 0 wl_1_89 0 wl_1_90 0 wl_1_91 0 wl_1_92 0 wl_1_93 0 wl_1_94
+ 0 wl_1_95 0 wl_1_96 0 wl_1_97 0 wl_1_98 0 wl_1_99 0 wl_1_100 0 wl_1_101 0 wl_1_102
+ 0 wl_1_103 0 wl_1_104 0 wl_1_105 0 wl_1_106 0 wl_1_107 0 wl_1_108 0 wl_1_109 0 wl_1_110
+ 0 wl_1_111 0 wl_1_112 0 wl_1_113 0 wl_1_114 0 wl_1_115 0 wl_1_116 0 wl_1_117 0 wl_1_118
+ 0 wl_1_119 0 wl_1_120 0 wl_1_121 0 wl_1_122 0 wl_1_123 0 wl_1_124 0 wl_1_125 0 wl_1_126
+ 0 wl_1_127 0 rbl_wl1 vccd1 0 replica_column_0
xreplica0 vccd1 rbl_bl_1_0 vccd1 rbl_br_1_0
+ 0 0 0 wl_1_0 0 wl_1_1 0 wl_1_2 0 wl_1_3 0 wl_1_4 0 wl_1_5 0 wl_1_6
+ 0 wl_1_7 0 wl_1_8 0 wl_1_9 0 wl_1_10 0 wl_1_11 0 wl_1_12 0 wl_1_13 0 wl_1_14
+ 0 wl_1_15 0 wl_1_16 0 wl_1_17 0 wl_1_18 0 wl_1_19 0 wl_1_20 0 wl_1_21 0 wl_1_22
+ 0 wl_1_23 0 wl_1_24 0 wl_1_25 0 wl_1_26 0 wl_1_27 0 wl_1_28 0 wl_1_29 0 wl_1_30
+ 0 wl_1_31 0 wl_1_32 0 wl_1_33 0 wl_1_34 0 wl_1_35 0 wl_1_36 0 wl_1_37 0 wl_1_38
+ 0 wl_1_39 0 wl_1_40 0 wl_1_41 0 wl_1_42 0 wl_1_43 0 wl_1_44 0 wl_1_45 0 wl_1_46
+ 0 wl_1_47 0 wl_1_48 0 wl_1_49 0 wl_1_50 0 wl_1_51 0 wl_1_52 0 wl_1_53 0 wl_1_54
+ 0 wl_1_55 0 wl_1_56 0 wl_1_57 0 wl_1_58 0 wl_1_59 0 wl_1_60 0 wl_1_61 0 wl_1_62
+ 0 wl_1_63 0 wl_1_64 0 wl_1_65 0 wl_1_66 0 wl_1_67 0 wl_1_68 0 wl_1_69 0 wl_1_70
+ 0 wl_1_71 0 wl_1_72 0 wl_1_73 0 wl_1_74 0 wl_1_75 0 wl_1_76 0 wl_1_77 0 wl_1_78
+ 0 wl_1_79 0 wl_1_80 0 wl_1_81 0 wl_1_82 0 wl_1_83 0 wl_1_84 0 wl_1_85 0 wl_1_86
+ 0 wl_1_87 0 wl_1_88 0 wl_1_89 0 wl_1_90 0 wl_1_91 0 wl_1_92 0 wl_1_93 0 wl_1_94
+ 0 wl_1_95 0 wl_1_96 0 wl_1_97 0 wl_1_98 0 wl_1_99 0 wl_1_100 0 wl_1_101 0 wl_1_102
+ 0 wl_1_103 0 wl_1_104 0 wl_1_105 0 wl_1_106 0 wl_1_107 0 wl_1_108 0 wl_1_109 0 wl_1_110
+ 0 wl_1_111 0 wl_1_112 0 wl_1_113 0 wl_1_114 0 wl_1_115 0 wl_1_116 0 wl_1_117 0 wl_1_118
+ 0 wl_1_119 0 wl_1_120 0 wl_1_121 0 wl_1_122 0 wl_1_123 0 wl_1_124 0 wl_1_125 0 wl_1_126
+ 0 wl_1_127 0 rbl_wl1 vccd1 0 replica_column
xdummy0
+ vccd1 bl_1_0 vccd1 br_1_0 vccd1 bl_1_1 vccd1 br_1_1 vccd1 bl_1_2 vccd1 br_1_2 vccd1 bl_1_3 vccd1 br_1_3
+ vccd1 bl_1_4 vccd1 br_1_4 vccd1 bl_1_5 vccd1 br_1_5 vccd1 bl_1_6 vccd1 br_1_6 vccd1 bl_1_7 vccd1 br_1_7
+ vccd1 bl_1_8 vccd1 br_1_8 vccd1 bl_1_9 vccd1 br_1_9 vccd1 bl_1_10 vccd1 br_1_10 vccd1 bl_1_11 vccd1 br_1_11
+ vccd1 bl_1_12 vccd1 br_1_12 vccd1 bl_1_13 vccd1 br_1_13 vccd1 bl_1_14 vccd1 br_1_14 vccd1 bl_1_15 vccd1 br_1_15
+ vccd1 bl_1_16 vccd1 br_1_16 vccd1 bl_1_17 vccd1 br_1_17 vccd1 bl_1_18 vccd1 br_1_18 vccd1 bl_1_19 vccd1 br_1_19
+ vccd1 bl_1_20 vccd1 br_1_20 vccd1 bl_1_21 vccd1 br_1_21 vccd1 bl_1_22 vccd1 br_1_22 vccd1 bl_1_23 vccd1 br_1_23
+ vccd1 bl_1_24 vccd1 br_1_24 vccd1 bl_1_25 vccd1 br_1_25 vccd1 bl_1_26 vccd1 br_1_26 vccd1 bl_1_27 vccd1 br_1_27
+ vccd1 bl_1_28 vccd1 br_1_28 vccd1 bl_1_29 vccd1 br_1_29 vccd1 bl_1_30 vccd1 br_1_30 vccd1 bl_1_31 vccd1 br_1_31
+ vccd1 bl_1_32 vccd1 br_1_32 vccd1 bl_1_33 vccd1 br_1_33 vccd1 bl_1_34 vccd1 br_1_34 vccd1 bl_1_35 vccd1 br_1_35
+ vccd1 bl_1_36 vccd1 br_1_36 vccd1 bl_1_37 vccd1 br_1_37 vccd1 bl_1_38 vccd1 br_1_38 vccd1 bl_1_39 vccd1 br_1_39
+ vccd1 bl_1_40 vccd1 br_1_40 vccd1 bl_1_41 vccd1 br_1_41 vccd1 bl_1_42 vccd1 br_1_42 vccd1 bl_1_43 vccd1 br_1_43
+ vccd1 bl_1_44 vccd1 br_1_44 vccd1 bl_1_45 vccd1 br_1_45 vccd1 bl_1_46 vccd1 br_1_46 vccd1 bl_1_47 vccd1 br_1_47
+ vccd1 bl_1_48 vccd1 br_1_48 vccd1 bl_1_49 vccd1 br_1_49 vccd1 bl_1_50 vccd1 br_1_50 vccd1 bl_1_51 vccd1 br_1_51
+ vccd1 bl_1_52 vccd1 br_1_52 vccd1 bl_1_53 vccd1 br_1_53 vccd1 bl_1_54 vccd1 br_1_54 vccd1 bl_1_55 vccd1 br_1_55
+ vccd1 bl_1_56 vccd1 br_1_56 vccd1 bl_1_57 vccd1 br_1_57 vccd1 bl_1_58 vccd1 br_1_58 vccd1 bl_1_59 vccd1 br_1_59
+ vccd1 bl_1_60 vccd1 br_1_60 vccd1 bl_1_61 vccd1 br_1_61 vccd1 bl_1_62 vccd1 br_1_62 vccd1 bl_1_63 vccd1 br_1_63
+ 0 0 vccd1 0 dummy_array
xdummy1
+ vccd1 bl_1_0 vccd1 br_1_0 vccd1 bl_1_1 vccd1 br_1_1 vccd1 bl_1_2 vccd1 br_1_2 vccd1 bl_1_3 vccd1 br_1_3
+ vccd1 bl_1_4 vccd1 br_1_4 vccd1 bl_1_5 vccd1 br_1_5 vccd1 bl_1_6 vccd1 br_1_6 vccd1 bl_1_7 vccd1 br_1_7
+ vccd1 bl_1_8 vccd1 br_1_8 vccd1 bl_1_9 vccd1 br_1_9 vccd1 bl_1_10 vccd1 br_1_10 vccd1 bl_1_11 vccd1 br_1_11
+ vccd1 bl_1_12 vccd1 br_1_12 vccd1 bl_1_13 vccd1 br_1_13 vccd1 bl_1_14 vccd1 br_1_14 vccd1 bl_1_15 vccd1 br_1_15
+ vccd1 bl_1_16 vccd1 br_1_16 vccd1 bl_1_17 vccd1 br_1_17 vccd1 bl_1_18 vccd1 br_1_18 vccd1 bl_1_19 vccd1 br_1_19
+ vccd1 bl_1_20 vccd1 br_1_20 vccd1 bl_1_21 vccd1 br_1_21 vccd1 bl_1_22 vccd1 br_1_22 vccd1 bl_1_23 vccd1 br_1_23
+ vccd1 bl_1_24 vccd1 br_1_24 vccd1 bl_1_25 vccd1 br_1_25 vccd1 bl_1_26 vccd1 br_1_26 vccd1 bl_1_27 vccd1 br_1_27
+ vccd1 bl_1_28 vccd1 br_1_28 vccd1 bl_1_29 vccd1 br_1_29 vccd1 bl_1_30 vccd1 br_1_30 vccd1 bl_1_31 vccd1 br_1_31
+ vccd1 bl_1_32 vccd1 br_1_32 vccd1 bl_1_33 vccd1 br_1_33 vccd1 bl_1_34 vccd1 br_1_34 vccd1 bl_1_35 vccd1 br_1_35
+ vccd1 bl_1_36 vccd1 br_1_36 vccd1 bl_1_37 vccd1 br_1_37 vccd1 bl_1_38 vccd1 br_1_38 vccd1 bl_1_39 vccd1 br_1_39
+ vccd1 bl_1_40 vccd1 br_1_40 vccd1 bl_1_41 vccd1 br_1_41 vccd1 bl_1_42 vccd1 br_1_42 vccd1 bl_1_43 vccd1 br_1_43
+ vccd1 bl_1_44 vccd1 br_1_44 vccd1 bl_1_45 vccd1 br_1_45 vccd1 bl_1_46 vccd1 br_1_46 vccd1 bl_1_47 vccd1 br_1_47
+ vccd1 bl_1_48 vccd1 br_1_48 vccd1 bl_1_49 vccd1 br_1_49 vccd1 bl_1_50 vccd1 br_1_50 vccd1 bl_1_51 vccd1 br_1_51
+ vccd1 bl_1_52 vccd1 br_1_52 vccd1 bl_1_53 vccd1 br_1_53 vccd1 bl_1_54 vccd1 br_1_54 vccd1 bl_1_55 vccd1 br_1_55
+ vccd1 bl_1_56 vccd1 br_1_56 vccd1 bl_1_57 vccd1 br_1_57 vccd1 bl_1_58 vccd1 br_1_58 vccd1 bl_1_59 vccd1 br_1_59
+ vccd1 bl_1_60 vccd1 br_1_60 vccd1 bl_1_61 vccd1 br_1_61 vccd1 bl_1_62 vccd1 br_1_62 vccd1 bl_1_63 vccd1 br_1_63
+ 0 rbl_wl1 vccd1 0 dummy_array

* ------------------------------------------------------------------------------
* Clock, select and address
* ------------------------------------------------------------------------------
* Cycle 1 reads word 341 (row 42, column 5) and cycle 2 reads word 685
* (row 85, column 5), so every row address bit changes at the second edge.
vclk1 clk1 0 pulse(0 {vsupply} {start} {ramp} {ramp} {period/2-ramp} {period})
vcsb1 csb1 0 0

.param tswap = {start+period-3n}
vaddr19 addr1_9 0 pwl(0 0         {tswap} 0         {tswap+ramp} {vsupply})
vaddr18 addr1_8 0 pwl(0 {vsupply} {tswap} {vsupply} {tswap+ramp} 0)
vaddr17 addr1_7 0 pwl(0 0         {tswap} 0         {tswap+ramp} {vsupply})
vaddr16 addr1_6 0 pwl(0 {vsupply} {tswap} {vsupply} {tswap+ramp} 0)
vaddr15 addr1_5 0 pwl(0 0         {tswap} 0         {tswap+ramp} {vsupply})
vaddr14 addr1_4 0 pwl(0 {vsupply} {tswap} {vsupply} {tswap+ramp} 0)
vaddr13 addr1_3 0 pwl(0 0         {tswap} 0         {tswap+ramp} {vsupply})
vaddr12 addr1_2 0 {vsupply}
vaddr11 addr1_1 0 0
vaddr10 addr1_0 0 {vsupply}

* ------------------------------------------------------------------------------
* Output loads
* ------------------------------------------------------------------------------
cdout10 dout1_0 0 {cload}
cdout11 dout1_1 0 {cload}
cdout12 dout1_2 0 {cload}
cdout13 dout1_3 0 {cload}
cdout14 dout1_4 0 {cload}
cdout15 dout1_5 0 {cload}
cdout16 dout1_6 0 {cload}
cdout17 dout1_7 0 {cload}

* ------------------------------------------------------------------------------
* Transient
* ------------------------------------------------------------------------------
.save v(clk1) v(dout1_0) v(dout1_1) v(dout1_2) v(dout1_3)
+ v(dout1_4) v(dout1_5) v(dout1_6) v(dout1_7)
+ v(wl_en1) v(s_en1) v(p_en_bar1) v(rbl_bl1) v(rbl_wl1)
+ v(wl_1_42) v(wl_1_85) v(a1_3) v(xaddress1.dec_out_85)
+ v(bl_1_5) v(br_1_5) v(bl_1_13) v(br_1_13)
+ v(xdata1.bl_out_0) v(xdata1.br_out_0) v(xdata1.bl_out_1) v(xdata1.br_out_1)
+ v(xdata1.xsense_amp_array1.xsa_d0.dint) v(xdata1.xsense_amp_array1.xsa_d0.dint_bar)
+ v(xdata1.xsense_amp_array1.xsa_d1.dint) v(xdata1.xsense_amp_array1.xsa_d1.dint_bar)
+ v(xcontrol1.cs) v(xcontrol1.rbl_bl_delay) v(xcontrol1.gated_clk_bar)
+ v(xcell_r42_c5.q) v(xcell_r42_c13.q) v(xcell_r85_c5.q) v(xcell_r85_c13.q)

.options klu
.tran 10p {tstop}

* ------------------------------------------------------------------------------
* Cycle 1, word 341 = 0x5a
* ------------------------------------------------------------------------------
.meas tran c1_fall_to_dout1 trig v(clk1) val={half} fall=1 targ v(dout1_1) val={half} rise=1
.meas tran c1_fall_to_dout3 trig v(clk1) val={half} fall=1 targ v(dout1_3) val={half} rise=1
.meas tran c1_fall_to_dout4 trig v(clk1) val={half} fall=1 targ v(dout1_4) val={half} rise=1
.meas tran c1_fall_to_dout6 trig v(clk1) val={half} fall=1 targ v(dout1_6) val={half} rise=1

* Steps of the cycle 1 read
.meas tran c1_fall_to_wordline trig v(clk1) val={half} fall=1 targ v(wl_1_42) val={half} rise=1 td={start}
.meas tran c1_fall_to_replica  trig v(clk1) val={half} fall=1 targ v(rbl_bl1) val={half} fall=1 td={start}
.meas tran c1_level_cs   find v(xcontrol1.cs) at={start+period/2}
.meas tran c1_level_bl5  find v(bl_1_5)  at={start+period/2}
.meas tran c1_level_br5  find v(br_1_5)  at={start+period/2}
.meas tran c1_level_bl13 find v(bl_1_13) at={start+period/2}
.meas tran c1_level_br13 find v(br_1_13) at={start+period/2}
.meas tran c1_level_max_s_en max v(s_en1) from={start+period/2} to={cycle2}
.meas tran c1_level_max_dout1 max v(dout1_1) from={start+period/2} to={cycle2}
.meas tran c1_rise_to_precharge_end trig v(clk1) val={half} rise=1 targ v(p_en_bar1) val={half} rise=1 td={start}
.meas tran c1_fall_to_s_en trig v(clk1) val={half} fall=1 targ v(s_en1) val={half} rise=1 td={start}
.meas tran c1_level_rbl find v(rbl_bl1) at={start+period/2}

* Sense amplifier of bit 1 at the first rising edge, as the operating point
* left it, and the sense amplifiers and column mux outputs of bits 0 and 1
* when the sense enable rises
.meas tran c1_level_start_dint1 find v(xdata1.xsense_amp_array1.xsa_d1.dint) at={start}
.meas tran c1_level_start_dint_bar1 find v(xdata1.xsense_amp_array1.xsa_d1.dint_bar) at={start}
.meas tran c1_level_dint1 find v(xdata1.xsense_amp_array1.xsa_d1.dint) when v(s_en1)={half} rise=1 td={start}
.meas tran c1_level_dint_bar1 find v(xdata1.xsense_amp_array1.xsa_d1.dint_bar) when v(s_en1)={half} rise=1 td={start}
.meas tran c1_level_bl_out1 find v(xdata1.bl_out_1) when v(s_en1)={half} rise=1 td={start}
.meas tran c1_level_br_out1 find v(xdata1.br_out_1) when v(s_en1)={half} rise=1 td={start}
.meas tran c2_level_dint0 find v(xdata1.xsense_amp_array1.xsa_d0.dint) when v(s_en1)={half} rise=1 td={start+1.5*period}
.meas tran c2_level_dint_bar0 find v(xdata1.xsense_amp_array1.xsa_d0.dint_bar) when v(s_en1)={half} rise=1 td={start+1.5*period}
.meas tran c2_level_bl_out0 find v(xdata1.bl_out_0) when v(s_en1)={half} rise=1 td={start+1.5*period}
.meas tran c2_level_br_out0 find v(xdata1.br_out_0) when v(s_en1)={half} rise=1 td={start+1.5*period}
.meas tran c2_level_dint1 find v(xdata1.xsense_amp_array1.xsa_d1.dint) when v(s_en1)={half} rise=1 td={start+1.5*period}
.meas tran c2_level_dint_bar1 find v(xdata1.xsense_amp_array1.xsa_d1.dint_bar) when v(s_en1)={half} rise=1 td={start+1.5*period}
.meas tran c2_level_bl_out1 find v(xdata1.bl_out_1) when v(s_en1)={half} rise=1 td={start+1.5*period}
.meas tran c2_level_br_out1 find v(xdata1.br_out_1) when v(s_en1)={half} rise=1 td={start+1.5*period}

* ------------------------------------------------------------------------------
* Cycle 2, word 685 = 0xa5
* ------------------------------------------------------------------------------
.meas tran c2_fall_to_dout0 trig v(clk1) val={half} fall=2 targ v(dout1_0) val={half} rise=1 td={cycle2}
.meas tran c2_fall_to_dout2 trig v(clk1) val={half} fall=2 targ v(dout1_2) val={half} rise=1 td={cycle2}
.meas tran c2_fall_to_dout5 trig v(clk1) val={half} fall=2 targ v(dout1_5) val={half} rise=1 td={cycle2}
.meas tran c2_fall_to_dout7 trig v(clk1) val={half} fall=2 targ v(dout1_7) val={half} rise=1 td={cycle2}
.meas tran c2_rise_to_dout0 trig v(clk1) val={half} rise=2 targ v(dout1_0) val={half} rise=1 td={cycle2}
.meas tran c2_rise_to_dout7 trig v(clk1) val={half} rise=2 targ v(dout1_7) val={half} rise=1 td={cycle2}

* Internal steps of the cycle 2 read
.meas tran c2_rise_to_addr     trig v(clk1) val={half} rise=2 targ v(a1_3) val={half} rise=1 td={cycle2}
.meas tran c2_rise_to_decode   trig v(clk1) val={half} rise=2 targ v(xaddress1.dec_out_85) val={half} rise=1 td={cycle2}
.meas tran c2_fall_to_wl_en    trig v(clk1) val={half} fall=2 targ v(wl_en1) val={half} rise=1 td={cycle2}
.meas tran c2_fall_to_wordline trig v(clk1) val={half} fall=2 targ v(wl_1_85) val={half} rise=1 td={cycle2}
.meas tran c2_fall_to_replica  trig v(clk1) val={half} fall=2 targ v(rbl_bl1) val={half} fall=1 td={cycle2}
.meas tran c2_fall_to_s_en     trig v(clk1) val={half} fall=2 targ v(s_en1) val={half} rise=1 td={cycle2}

* Precharge before the cycle 2 read. Column 5 holds bit 0, whose true bit
* line was discharged in cycle 1 and must be restored before the falling edge.
.meas tran c2_rise_to_precharge_end trig v(clk1) val={half} rise=2 targ v(p_en_bar1) val={half} rise=1 td={cycle2}
.meas tran c2_level_bl5  find v(bl_1_5)  at={start+1.5*period}
.meas tran c2_level_br5  find v(br_1_5)  at={start+1.5*period}
.meas tran c2_level_rbl  find v(rbl_bl1) at={start+1.5*period}

* Data end of the cycle 1 word after the second rising edge
.meas tran c2_rise_to_end1 trig v(clk1) val={half} rise=2 targ v(dout1_1) val={half} fall=1 td={cycle2}
.meas tran c2_rise_to_end6 trig v(clk1) val={half} rise=2 targ v(dout1_6) val={half} fall=1 td={cycle2}

* Zero bits of cycle 2 must stay low
.meas tran c2_peak_dout1 max v(dout1_1) from={start+1.5*period} to={tstop}
.meas tran c2_peak_dout3 max v(dout1_3) from={start+1.5*period} to={tstop}
.meas tran c2_peak_dout4 max v(dout1_4) from={start+1.5*period} to={tstop}
.meas tran c2_peak_dout6 max v(dout1_6) from={start+1.5*period} to={tstop}

.end
