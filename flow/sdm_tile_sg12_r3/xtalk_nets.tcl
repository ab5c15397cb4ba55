# -----------------------------------------------------------------------------
# xtalk_nets.tcl : crosstalk net edits, generated
# -----------------------------------------------------------------------------
# Written by scripts/xtalk/tile_nets.py; do not edit. Inputs:
#   build/signoff/sdm_tile_sg12/parasitics/SS.spef
#   build/sdm_tile_sg12_r3/xtalk_released/func_SS.rpt
#   build/sdm_tile_sg12_r3/xtalk_released/func_FF.rpt
#   build/sdm_tile_sg12_r3/xtalk_released/shift_SS.rpt
#   build/sdm_tile_sg12_r3/xtalk_released/shift_FF.rpt
# Failing endpoints under the bound, released tile:
#   func_SS.rpt      setup  209 worst   -27.32 ps   hold    1 worst    -1.85 ps
#   func_FF.rpt      setup    0 worst        - ps   hold   60 worst    -5.05 ps
#   shift_SS.rpt     setup    0 worst        - ps   hold    1 worst    -1.85 ps
#   shift_FF.rpt     setup    0 worst        - ps   hold   18 worst    -5.05 ps
# Clock nets on the unshared part of a path's clock with slack under 25 ps: 242, 195.4 fF of coupling.
# Data nets with setup slack under 25 ps: 3729; none spaced; driver sized up at 1 fF per unit or more (registers kept): 161; LVT logic drivers to SLVT under 2.00 ps: 838.
# Nets whose glitch reaches 0.9 of the margin: 232 drivers sized for 1.5 times the ratio.
# Endpoints with hold slack under 4.00 ps: 154 get a repeater, 4 end setup paths under the guard and are left out: u_trees.decision_index[0][3]$_DFF_P_/D u_trees.decision_index[0][2]$_DFF_P_/D u_trees.decision_index[0][1]$_DFF_P_/D u_trees.decision_index[0][0]$_DFF_P_/D.
# Clock entries: net, reported paths through it, coupling in fF.
# Data entries: net, worst setup slack under the bound in ps, coupling in fF.
# Resize and threshold entries: driver instance, its cell in the released tile, net.
# Glitch entries: driver instance, its cell in the released tile, net, drive factor.
# Hold entries: endpoint pin, worst hold slack under the bound in ps.

set xtalk_clock_nets {
  {clknet_0_clk_core} {4013 4.168}
  {clknet_leaf_0_clk_core} {2016 0.092}
  {clknet_0__03476_} {1709 5.191}
  {_03476_} {1635 0.258}
  {clknet_0__03492_} {1470 2.127}
  {_03492_} {1446 0.057}
  {clknet_0__03475_} {1070 5.454}
  {clknet_leaf_1_clk_core} {982 0.653}
  {_03475_} {978 0.086}
  {clknet_leaf_5_clk_core} {978 0.117}
  {clknet_2_1__f__03476_} {795 2.441}
  {_03491_} {728 0.209}
  {clknet_0__03491_} {728 1.411}
  {clknet_1_0__f_clk_core} {691 0.746}
  {clknet_0__03478_} {649 0.752}
  {_03478_} {639 0.071}
  {clknet_1_1__f_clk_core} {580 0.941}
  {clknet_leaf_6_clk_core} {576 0.235}
  {clknet_0__03474_} {568 9.064}
  {clknet_0__03490_} {566 1.788}
  {_03474_} {546 0.008}
  {clknet_0__03477_} {500 4.285}
  {_03490_} {480 0.113}
  {clknet_leaf_2_clk_core} {480 0.057}
  {clknet_2_0__f__03476_} {421 2.140}
  {clknet_2_3__f__03476_} {411 3.100}
  {clknet_2_2__f__03476_} {400 2.733}
  {clknet_leaf_8__03476_} {373 1.184}
  {_03477_} {350 0.129}
  {clknet_leaf_3_clk_core} {350 0.017}
  {clknet_leaf_1__03478_} {222 1.168}
  {clknet_leaf_0__03474_} {214 0.486}
  {clknet_leaf_7_clk_core} {206 0.072}
  {clknet_leaf_3__03491_} {202 1.100}
  {clknet_0__03489_} {198 1.810}
  {clknet_leaf_0__03491_} {194 0.800}
  {clknet_leaf_9_clk_core} {194 0.466}
  {clknet_leaf_11_clk_core} {190 0.460}
  {clknet_leaf_17__03476_} {190 1.249}
  {clknet_leaf_3__03492_} {190 1.040}
  {clknet_leaf_4__03492_} {190 1.126}
  {clknet_leaf_5__03492_} {190 1.000}
  {clknet_leaf_2__03491_} {188 1.456}
  {clknet_leaf_2__03478_} {184 1.371}
  {clknet_leaf_10_clk_core} {183 0.250}
  {clknet_leaf_13__03476_} {179 1.994}
  {clknet_leaf_5__03475_} {178 4.942}
  {clknet_leaf_1__03491_} {176 0.893}
  {clknet_leaf_16_clk_core} {174 0.266}
  {clknet_leaf_7__03492_} {168 0.775}
  {clknet_leaf_13_clk_core} {167 0.429}
  {clknet_leaf_5__03477_} {166 1.847}
  {clknet_leaf_9__03492_} {166 0.689}
  {clknet_leaf_6__03477_} {165 3.522}
  {clknet_leaf_6__03492_} {164 1.023}
  {clknet_leaf_14__03476_} {163 1.757}
  {clknet_leaf_12__03476_} {162 1.400}
  {clknet_leaf_15_clk_core} {162 0.424}
  {clknet_leaf_17_clk_core} {162 0.177}
  {clknet_leaf_2__03492_} {160 0.994}
  {clknet_leaf_3__03478_} {160 0.547}
  {clknet_leaf_8_clk_core} {160 0.226}
  {clknet_leaf_8__03492_} {158 1.054}
  {clknet_leaf_16__03476_} {157 2.100}
  {clknet_leaf_1__03492_} {154 0.862}
  {clknet_leaf_9__03476_} {151 0.892}
  {clknet_leaf_10__03476_} {147 2.111}
  {clknet_leaf_15__03476_} {144 1.574}
  {clknet_leaf_7__03476_} {142 1.791}
  {clknet_leaf_24__03476_} {141 1.455}
  {clknet_leaf_14_clk_core} {140 0.344}
  {clknet_leaf_20__03476_} {140 1.540}
  {clknet_leaf_10__03477_} {137 1.521}
  {clknet_0__03473_} {136 7.044}
  {clknet_leaf_1__03476_} {135 1.776}
  {_03473_} {134 0.085}
  {clknet_leaf_0__03492_} {134 0.277}
  {clknet_leaf_22__03476_} {133 1.619}
  {clknet_leaf_5__03476_} {133 1.213}
  {clknet_leaf_4__03477_} {132 1.441}
  {clknet_leaf_0__03476_} {131 1.701}
  {clknet_leaf_23__03476_} {130 1.674}
  {_03489_} {128 0.112}
  {clknet_leaf_2__03476_} {128 1.061}
  {clknet_leaf_4_clk_core} {128 0.028}
  {clknet_leaf_10__03492_} {126 0.610}
  {clknet_leaf_4__03476_} {126 1.335}
  {clknet_leaf_6__03476_} {125 1.152}
  {clknet_leaf_0__03478_} {123 1.060}
  {clknet_leaf_12_clk_core} {122 0.655}
  {clknet_leaf_3__03476_} {121 1.826}
  {clknet_leaf_3__03474_} {120 1.621}
  {clknet_leaf_3__03475_} {120 0.576}
  {clknet_leaf_21__03476_} {119 1.389}
  {clknet_leaf_18__03476_} {116 1.288}
  {clknet_leaf_7__03477_} {116 1.709}
  {clknet_leaf_11__03476_} {115 2.403}
  {clknet_leaf_4__03474_} {115 0.927}
  {clknet_leaf_4__03475_} {113 0.828}
  {clknet_leaf_11__03475_} {112 0.877}
  {clknet_leaf_19__03476_} {112 1.662}
  {clknet_leaf_1__03474_} {112 2.062}
  {clknet_leaf_10__03475_} {110 0.439}
  {clknet_leaf_14__03475_} {110 0.361}
  {clknet_leaf_12__03477_} {108 0.506}
  {clknet_leaf_2__03475_} {108 0.265}
  {clknet_leaf_9__03477_} {104 1.783}
  {clknet_leaf_12__03475_} {102 0.131}
  {clknet_leaf_1__03475_} {100 0.390}
  {clknet_leaf_5__03489_} {100 1.114}
  {clknet_leaf_6__03490_} {100 0.421}
  {clknet_leaf_8__03475_} {99 0.999}
  {clknet_leaf_7__03490_} {98 0.965}
  {clknet_leaf_2__03477_} {96 0.974}
  {clknet_leaf_3__03477_} {96 1.461}
  {clknet_leaf_7__03475_} {96 1.269}
  {clknet_leaf_8__03490_} {96 0.715}
  {clknet_leaf_0__03477_} {94 0.467}
  {clknet_leaf_4__03490_} {94 0.997}
  {clknet_leaf_5__03490_} {94 1.015}
  {clknet_leaf_6__03489_} {94 0.656}
  {clknet_leaf_8__03477_} {94 1.824}
  {clknet_leaf_0__03475_} {93 0.124}
  {clknet_leaf_9__03475_} {92 0.843}
  {clknet_leaf_11__03477_} {90 1.539}
  {clknet_leaf_1__03477_} {90 1.086}
  {clknet_leaf_4__03489_} {90 1.363}
  {clknet_leaf_13__03475_} {88 0.106}
  {clknet_leaf_5__03474_} {87 0.704}
  {clknet_leaf_0__03490_} {86 0.517}
  {clknet_leaf_10__03490_} {86 0.550}
  {clknet_leaf_3__03489_} {86 0.463}
  {clknet_leaf_9__03490_} {86 0.328}
  {clknet_leaf_2__03490_} {84 0.494}
  {clknet_leaf_2__03489_} {80 0.429}
  {clknet_leaf_9__03489_} {80 0.517}
  {clknet_leaf_0__03489_} {78 0.547}
  {clknet_leaf_1__03489_} {78 0.412}
  {clknet_leaf_1__03490_} {78 0.361}
  {clknet_leaf_8__03489_} {78 0.197}
  {clknet_leaf_7__03489_} {76 0.357}
  {clknet_leaf_6__03475_} {75 0.754}
  {clknet_leaf_1__03473_} {72 3.357}
  {clknet_0__03495_} {70 0.228}
  {clknet_leaf_3__03490_} {70 0.544}
  {clknet_leaf_2__03473_} {68 1.354}
  {_03495_} {66 0.024}
  {clknet_0__03501_} {64 0.454}
  {clknet_0__03511_} {64 0.245}
  {clknet_0__03522_} {64 0.308}
  {clknet_leaf_0__03473_} {64 1.890}
  {clknet_0__03493_} {62 0.358}
  {clknet_0__03497_} {62 0.563}
  {clknet_0__03515_} {62 0.177}
  {clknet_leaf_11__03490_} {62 0.279}
  {_03522_} {60 0.016}
  {clknet_0__03499_} {60 0.291}
  {clknet_0__03500_} {60 0.461}
  {clknet_0__03509_} {60 0.524}
  {clknet_0__03510_} {60 0.279}
  {clknet_0__03513_} {60 0.203}
  {clknet_0__03521_} {60 0.263}
  {clknet_0__03523_} {60 0.248}
  {clknet_0__03524_} {60 0.172}
  {clknet_leaf_2__03474_} {60 2.740}
  {_03501_} {58 0.046}
  {_03511_} {58 0.047}
  {_03524_} {58 0.017}
  {clknet_0__03496_} {58 0.145}
  {clknet_0__03498_} {58 0.239}
  {clknet_0__03507_} {58 0.113}
  {clknet_0__03514_} {58 0.257}
  {clknet_leaf_19_clk_core} {57 0.100}
  {_03497_} {56 0.041}
  {_03523_} {56 0.031}
  {clknet_0__03512_} {56 0.176}
  {clknet_0__03516_} {56 0.208}
  {clknet_0__03520_} {56 0.275}
  {_03493_} {54 0.118}
  {_03515_} {54 0.042}
  {clknet_0__03504_} {54 0.221}
  {clknet_0__03505_} {54 0.248}
  {clknet_0__03518_} {54 0.272}
  {_03510_} {52 0.019}
  {_03513_} {52 0.019}
  {_03521_} {52 0.008}
  {clknet_0__03502_} {52 0.329}
  {clknet_0__03506_} {52 0.159}
  {clknet_0__03508_} {52 0.178}
  {_03499_} {50 0.023}
  {_03500_} {50 0.099}
  {_03507_} {50 0.151}
  {_03509_} {50 0.093}
  {clknet_0__03503_} {50 0.516}
  {clknet_0__03517_} {50 0.673}
  {clknet_0__03519_} {50 0.432}
  {_03498_} {48 0.016}
  {_03505_} {48 0.091}
  {_03512_} {48 0.046}
  {_03514_} {48 0.019}
  {_03520_} {48 0.024}
  {clknet_0__03494_} {48 0.268}
  {_03504_} {46 0.047}
  {_03516_} {46 0.017}
  {clknet_2_1__f_clk_core} {46 0.158}
  {_03496_} {44 0.009}
  {_03506_} {44 0.060}
  {_03502_} {42 0.044}
  {_03518_} {42 0.040}
  {_03508_} {40 0.047}
  {_03519_} {40 0.080}
  {clknet_2_0__f_clk_core} {39 0.030}
  {_03503_} {38 0.017}
  {_03517_} {38 0.065}
  {clknet_2_2__f_clk_core} {37 0.026}
  {clknet_leaf_22_clk_core} {37 0.305}
  {_03479_} {36 0.089}
  {clknet_0__03479_} {36 0.577}
  {_03494_} {34 0.093}
  {clknet_leaf_21_clk_core} {33 0.032}
  {_03484_} {32 0.009}
  {_03486_} {32 0.058}
  {clknet_0__03484_} {32 0.238}
  {clknet_0__03485_} {32 0.655}
  {clknet_0__03486_} {32 0.458}
  {clknet_0__03480_} {30 0.396}
  {clknet_leaf_24_clk_core} {30 0.275}
  {_03480_} {28 0.077}
  {_03485_} {28 0.045}
  {clknet_0__03482_} {28 0.427}
  {clknet_0__03483_} {28 0.401}
  {_03482_} {26 0.003}
  {clknet_0__03481_} {26 0.173}
  {_03481_} {24 0.032}
  {clknet_2_3__f_clk_core} {24 0.022}
  {_03483_} {22 0.118}
  {clknet_leaf_18_clk_core} {22 0.083}
  {clknet_leaf_20_clk_core} {21 0.123}
  {_03488_} {14 0.079}
  {clknet_0__03487_} {14 0.081}
  {_03487_} {12 0.041}
  {clknet_leaf_23_clk_core} {8 0.018}
}

set xtalk_data_nets {
}

set xtalk_resize_drivers {
  {_29345_} {INVx1_ASAP7_75t_L _12639_}
  {_28628_} {INVx1_ASAP7_75t_L _11844_}
  {_29346_} {INVx1_ASAP7_75t_L _12640_}
  {_28564_} {INVx1_ASAP7_75t_L _11777_}
  {_30336_} {INVx1_ASAP7_75t_L _13790_}
  {_29348_} {INVx1_ASAP7_75t_L _12642_}
  {_27071_} {INVx1_ASAP7_75t_L _10044_}
  {_27557_} {INVx1_ASAP7_75t_L _10610_}
  {_24359_} {AO32x1_ASAP7_75t_L _07240_}
  {_25805_} {INVx1_ASAP7_75t_L _08690_}
  {_28069_} {INVx1_ASAP7_75t_L _11203_}
  {_24346_} {AO32x1_ASAP7_75t_L _07227_}
  {_24009_} {INVx1_ASAP7_75t_L _06890_}
  {_21560_} {AND2x4_ASAP7_75t_SL _04325_}
  {_28995_} {AO221x2_ASAP7_75t_L _12249_}
  {_27052_} {INVx1_ASAP7_75t_L _10025_}
  {_28630_} {AO221x2_ASAP7_75t_L _11846_}
  {_29338_} {INVx1_ASAP7_75t_L _12631_}
  {_29828_} {INVx1_ASAP7_75t_L _13201_}
  {_24342_} {AO32x1_ASAP7_75t_L _07223_}
  {_28540_} {INVx2_ASAP7_75t_L _11753_}
  {_21466_} {AND2x4_ASAP7_75t_L _04231_}
  {_28538_} {INVx1_ASAP7_75t_L _11751_}
  {_21583_} {AND2x2_ASAP7_75t_SL _04348_}
  {remap1561} {OAI21x1_ASAP7_75t_L _04166_}
  {_24489_} {AO32x1_ASAP7_75t_L _07370_}
  {_21467_} {AND2x4_ASAP7_75t_SL _04232_}
  {_26319_} {INVx1_ASAP7_75t_L _09212_}
  {_29813_} {INVx2_ASAP7_75t_L _13186_}
  {_27555_} {INVx1_ASAP7_75t_L _10608_}
  {_24663_} {INVx1_ASAP7_75t_L _07544_}
  {_24802_} {INVx1_ASAP7_75t_L _07687_}
  {_27073_} {INVx1_ASAP7_75t_L _10046_}
  {_25038_} {INVx1_ASAP7_75t_L _07923_}
  {_25124_} {OAI22x1_ASAP7_75t_L _08009_}
  {_28062_} {INVx1_ASAP7_75t_L _11195_}
  {_24649_} {INVx1_ASAP7_75t_L _07530_}
  {_29814_} {INVx1_ASAP7_75t_L _13187_}
  {_25798_} {INVx1_ASAP7_75t_L _08683_}
  {_25754_} {OAI22x1_ASAP7_75t_L _08639_}
  {_29816_} {INVx1_ASAP7_75t_L _13189_}
  {_26052_} {INVx2_ASAP7_75t_L _08937_}
  {_26281_} {INVx1_ASAP7_75t_L _09174_}
  {_29317_} {INVx2_ASAP7_75t_L _12610_}
  {_21464_} {AND2x4_ASAP7_75t_L _04229_}
  {_26318_} {INVx1_ASAP7_75t_L _09211_}
  {_27548_} {INVx2_ASAP7_75t_L _10601_}
  {_27549_} {INVx2_ASAP7_75t_L _10602_}
  {_25804_} {INVx1_ASAP7_75t_L _08689_}
  {_21559_} {AND2x4_ASAP7_75t_SL _04324_}
  {_29063_} {AO221x2_ASAP7_75t_SL _12326_}
  {_26282_} {INVx2_ASAP7_75t_L _09175_}
  {_21580_} {AND2x4_ASAP7_75t_L _04345_}
  {_25799_} {INVx1_ASAP7_75t_L _08684_}
  {_21561_} {AND2x4_ASAP7_75t_SL _04326_}
  {_25576_} {INVx1_ASAP7_75t_L _08461_}
  {_21578_} {AND2x4_ASAP7_75t_L _04343_}
  {_30311_} {INVx2_ASAP7_75t_L _13764_}
  {_24407_} {INVx1_ASAP7_75t_L _07288_}
  {_27053_} {INVx2_ASAP7_75t_L _10026_}
  {_21582_} {INVx3_ASAP7_75t_SL _04347_}
  {_29319_} {INVx2_ASAP7_75t_L _12612_}
  {_26283_} {INVx2_ASAP7_75t_L _09176_}
  {_27550_} {INVx2_ASAP7_75t_L _10603_}
  {_29318_} {INVx2_ASAP7_75t_L _12611_}
  {_24285_} {INVx1_ASAP7_75t_L _07166_}
  {_21558_} {AND2x6_ASAP7_75t_L _04323_}
  {_21540_} {AND2x4_ASAP7_75t_SL _04305_}
  {_24563_} {INVx1_ASAP7_75t_L _07444_}
  {_25673_} {INVx1_ASAP7_75t_L _08558_}
  {_29320_} {INVx2_ASAP7_75t_L _12613_}
  {_30313_} {INVx2_ASAP7_75t_L _13766_}
  {_21543_} {AND2x4_ASAP7_75t_L _04308_}
  {_25111_} {OAI22x1_ASAP7_75t_L _07996_}
  {remap1041} {AND2x2_ASAP7_75t_L net889}
  {_29815_} {INVx2_ASAP7_75t_L _13188_}
  {_21396_} {OR3x2_ASAP7_75t_L _04161_}
  {_21483_} {AND2x6_ASAP7_75t_L _04248_}
  {_28541_} {INVx3_ASAP7_75t_L _11754_}
  {_21449_} {AND2x4_ASAP7_75t_SL _04214_}
  {_25577_} {INVx2_ASAP7_75t_L _08462_}
  {_21470_} {AND2x4_ASAP7_75t_L _04235_}
  {_25422_} {INVx1_ASAP7_75t_L _08307_}
  {_26630_} {AO221x2_ASAP7_75t_SL _09553_}
  {_24010_} {INVx2_ASAP7_75t_L _06891_}
  {_25572_} {INVx1_ASAP7_75t_L _08457_}
  {_28549_} {AO221x2_ASAP7_75t_SL _11762_}
  {_25802_} {INVx2_ASAP7_75t_L _08687_}
  {_29176_} {AO221x2_ASAP7_75t_L _12452_}
  {_21490_} {AND2x6_ASAP7_75t_L _04255_}
  {_29079_} {INVx4_ASAP7_75t_L _12342_}
  {_21479_} {AND2x6_ASAP7_75t_L _04244_}
  {_30312_} {INVx3_ASAP7_75t_L _13765_}
  {_25420_} {INVx1_ASAP7_75t_L _08305_}
  {_25575_} {INVx1_ASAP7_75t_L _08460_}
  {_25741_} {AO32x1_ASAP7_75t_L _08626_}
  {_21494_} {AND2x6_ASAP7_75t_L _04259_}
  {_24721_} {OAI22x1_ASAP7_75t_L _07602_}
  {_24465_} {AO32x1_ASAP7_75t_L _07346_}
  {rebuffer121} {BUFx5_ASAP7_75t_L net121}
  {_21551_} {AND2x4_ASAP7_75t_SL _04316_}
  {rebuffer119} {BUFx3_ASAP7_75t_L net119}
  {_26336_} {INVx3_ASAP7_75t_L _09230_}
  {_28040_} {INVx3_ASAP7_75t_L _11173_}
  {remap1043} {AND2x2_ASAP7_75t_L net915}
  {_29084_} {AO221x2_ASAP7_75t_L _12348_}
  {rebuffer133} {BUFx8_ASAP7_75t_L net133}
  {_21502_} {AND2x4_ASAP7_75t_SL _04267_}
  {_28588_} {INVx4_ASAP7_75t_L _11801_}
  {_29337_} {INVx2_ASAP7_75t_L _12630_}
  {_24354_} {OAI22x1_ASAP7_75t_L _07235_}
  {rebuffer129} {BUFx3_ASAP7_75t_L net129}
  {_21571_} {AND2x4_ASAP7_75t_L _04336_}
  {_21492_} {AND2x6_ASAP7_75t_SL _04257_}
  {_25108_} {OAI22x1_ASAP7_75t_L _07993_}
  {_21448_} {AND2x4_ASAP7_75t_L _04213_}
  {_28042_} {INVx2_ASAP7_75t_L _11175_}
  {_24561_} {INVx1_ASAP7_75t_L _07442_}
  {_25573_} {INVx1_ASAP7_75t_L _08458_}
  {_28976_} {AO221x2_ASAP7_75t_SL _12229_}
  {_26801_} {AO221x2_ASAP7_75t_SL _09744_}
  {rebuffer131} {BUFx3_ASAP7_75t_L net131}
  {_28059_} {INVx3_ASAP7_75t_L _11192_}
  {remap1040} {AND2x6_ASAP7_75t_L net766}
  {_28041_} {INVx3_ASAP7_75t_L _11174_}
  {_28990_} {INVx5_ASAP7_75t_L _12243_}
  {remap1057} {INVx3_ASAP7_75t_L _12429_}
  {rebuffer75} {BUFx3_ASAP7_75t_L net75}
  {_24562_} {INVx2_ASAP7_75t_L _07443_}
  {_21503_} {AND2x4_ASAP7_75t_SL _04268_}
  {_26545_} {AO221x2_ASAP7_75t_SL _09458_}
  {_21504_} {AND2x6_ASAP7_75t_L _04269_}
  {_30973_} {NAND2x1_ASAP7_75t_L _14570_}
  {_21273_} {INVx2_ASAP7_75t_L _04032_}
  {rebuffer67} {BUFx3_ASAP7_75t_L net67}
  {_26899_} {AO221x2_ASAP7_75t_L _09852_}
  {_21316_} {AO21x1_ASAP7_75t_L _04075_}
  {_24799_} {INVx2_ASAP7_75t_L _07684_}
  {remap1558} {AO21x1_ASAP7_75t_L _14391_}
  {_30310_} {INVx3_ASAP7_75t_L _13763_}
  {remap1054} {INVx4_ASAP7_75t_L _11952_}
  {_23879_} {INVx1_ASAP7_75t_L _06760_}
  {remap1042} {AND2x2_ASAP7_75t_L net892}
  {rebuffer126} {BUFx3_ASAP7_75t_L net126}
  {rebuffer114} {BUFx3_ASAP7_75t_L net114}
  {remap1039} {AND2x2_ASAP7_75t_L net108}
  {_29310_} {NAND2x1_ASAP7_75t_L _12603_}
  {_21569_} {AND2x4_ASAP7_75t_L _04334_}
  {_28544_} {INVx3_ASAP7_75t_L _11757_}
  {_28039_} {INVx3_ASAP7_75t_L _11172_}
  {remap1044} {AND2x6_ASAP7_75t_L net923}
  {_21493_} {AND2x6_ASAP7_75t_SL _04258_}
  {rebuffer66} {BUFx3_ASAP7_75t_L net66}
  {rebuffer109} {BUFx3_ASAP7_75t_L net109}
  {_25737_} {AO32x1_ASAP7_75t_L _08622_}
  {_21592_} {AND2x4_ASAP7_75t_SL _04357_}
  {rebuffer897} {BUFx3_ASAP7_75t_L net893}
  {_28722_} {AO221x2_ASAP7_75t_SL _11945_}
  {_26291_} {AO221x2_ASAP7_75t_SL _09184_}
  {_29148_} {AO221x2_ASAP7_75t_SL _12421_}
  {_21419_} {INVx3_ASAP7_75t_L _04184_}
}

set xtalk_vt_drivers {
  {_21243_} {INVx4_ASAP7_75t_L _04002_}
  {remap1500} {MAJx2_ASAP7_75t_L _04006_}
  {_21248_} {OA21x2_ASAP7_75t_L _04007_}
  {_21252_} {OA222x2_ASAP7_75t_L _04011_}
  {_21253_} {OA332x1_ASAP7_75t_L _04012_}
  {_21360_} {AO21x1_ASAP7_75t_L _04123_}
  {_21361_} {OA21x2_ASAP7_75t_L _04124_}
  {_21362_} {AND2x2_ASAP7_75t_L _04125_}
  {_21369_} {OA332x1_ASAP7_75t_L _04132_}
  {_21414_} {OR3x2_ASAP7_75t_L _04179_}
  {_21422_} {OA222x2_ASAP7_75t_L _04187_}
  {_21423_} {OAI21x1_ASAP7_75t_L _04188_}
  {_21426_} {OA222x2_ASAP7_75t_L _04191_}
  {_21427_} {OAI21x1_ASAP7_75t_L _04192_}
  {_21420_} {OA222x2_ASAP7_75t_L _04185_}
  {_21421_} {OAI21x1_ASAP7_75t_L _04186_}
  {_21424_} {OA222x2_ASAP7_75t_L _04189_}
  {_21425_} {OAI21x1_ASAP7_75t_L _04190_}
  {_21429_} {INVx1_ASAP7_75t_L _04194_}
  {_36200_} {AO32x1_ASAP7_75t_L _20679_}
  {rebuffer763} {BUFx6f_ASAP7_75t_L net763}
  {_21245_} {INVx3_ASAP7_75t_L _04004_}
  {_21246_} {NAND2x1_ASAP7_75t_L _04005_}
  {_21363_} {OA21x2_ASAP7_75t_L _04126_}
  {_21364_} {AO21x1_ASAP7_75t_L _04127_}
  {_21368_} {INVx1_ASAP7_75t_L _04131_}
  {_36202_} {AO32x1_ASAP7_75t_L _20681_}
  {_36196_} {AO32x1_ASAP7_75t_L _20675_}
  {_36198_} {AO32x1_ASAP7_75t_L _20677_}
  {_36204_} {AO32x1_ASAP7_75t_L _20683_}
  {_36208_} {AO32x1_ASAP7_75t_L _20687_}
  {_36216_} {AO32x1_ASAP7_75t_L _20695_}
  {_36211_} {AO32x1_ASAP7_75t_L _20690_}
  {_36215_} {AO32x1_ASAP7_75t_L _20694_}
  {_36206_} {AO32x1_ASAP7_75t_L _20685_}
  {_36213_} {AO32x1_ASAP7_75t_L _20692_}
  {remap1122} {MAJx3_ASAP7_75t_L _04020_}
  {remap1121} {OAI21x1_ASAP7_75t_L net1036}
  {rebuffer960} {BUFx3_ASAP7_75t_L net956}
  {_21430_} {AO32x1_ASAP7_75t_L _04195_}
  {_36209_} {AO32x1_ASAP7_75t_L _20688_}
  {remap1230} {OA21x2_ASAP7_75t_L _04183_}
  {_21419_} {INVx3_ASAP7_75t_L _04184_}
  {_25805_} {INVx1_ASAP7_75t_L _08690_}
  {_25806_} {AO32x1_ASAP7_75t_L _08691_}
  {_25807_} {OA332x1_ASAP7_75t_L _08692_}
  {_25808_} {OA332x1_ASAP7_75t_L _08693_}
  {_25809_} {OA332x1_ASAP7_75t_L _08694_}
  {_25810_} {OA332x1_ASAP7_75t_L _08695_}
  {_25811_} {OA332x1_ASAP7_75t_L _08696_}
  {_25812_} {OA21x2_ASAP7_75t_L _08697_}
  {_25813_} {INVx2_ASAP7_75t_L _08698_}
  {_25869_} {AO32x1_ASAP7_75t_L _08754_}
  {_25870_} {INVx1_ASAP7_75t_L _08755_}
  {_25876_} {AO32x1_ASAP7_75t_L _08761_}
  {_25882_} {OA331x1_ASAP7_75t_L _08767_}
  {_25887_} {OA222x2_ASAP7_75t_L _08772_}
  {_25899_} {INVx2_ASAP7_75t_L _08784_}
  {_25904_} {AO32x1_ASAP7_75t_L _08789_}
  {_25865_} {AO32x1_ASAP7_75t_L _08750_}
  {_25866_} {INVx1_ASAP7_75t_L _08751_}
  {_25881_} {OA22x2_ASAP7_75t_L _08766_}
  {_28564_} {INVx1_ASAP7_75t_L _11777_}
  {_28724_} {AO32x1_ASAP7_75t_L _11947_}
  {_28725_} {AO221x1_ASAP7_75t_L _11948_}
  {_28726_} {INVx1_ASAP7_75t_L _11949_}
  {_28730_} {FAx1_ASAP7_75t_L _11953_}
  {_28735_} {FAx1_ASAP7_75t_L _11959_}
  {_28783_} {FAx1_ASAP7_75t_L _12015_}
  {_28792_} {INVx2_ASAP7_75t_L _12025_}
  {_28803_} {NAND2x1_ASAP7_75t_L _12036_}
  {_24563_} {INVx1_ASAP7_75t_L _07444_}
  {_24566_} {AO32x1_ASAP7_75t_L _07447_}
  {_24567_} {AO331x1_ASAP7_75t_L _07448_}
  {_24568_} {OA332x1_ASAP7_75t_L _07449_}
  {_24569_} {OA332x1_ASAP7_75t_L _07450_}
  {_24570_} {OA332x1_ASAP7_75t_L _07451_}
  {_24571_} {OA332x1_ASAP7_75t_L _07452_}
  {_24573_} {INVx4_ASAP7_75t_L _07454_}
  {_24609_} {AO32x1_ASAP7_75t_L _07490_}
  {_24610_} {INVx1_ASAP7_75t_L _07491_}
  {_24611_} {AO32x1_ASAP7_75t_L _07492_}
  {_24618_} {OA331x1_ASAP7_75t_L _07499_}
  {_24623_} {OA222x2_ASAP7_75t_L _07504_}
  {_24631_} {OA332x1_ASAP7_75t_L _07512_}
  {_24635_} {INVx3_ASAP7_75t_L _07516_}
  {_24643_} {AO32x1_ASAP7_75t_L _07524_}
  {_21242_} {INVx4_ASAP7_75t_L _04001_}
  {_25920_} {OA22x2_ASAP7_75t_L _08805_}
  {_25922_} {AO331x1_ASAP7_75t_L _08807_}
  {_25923_} {OA332x1_ASAP7_75t_L _08808_}
  {_25924_} {OA332x1_ASAP7_75t_L _08809_}
  {_25925_} {OA332x1_ASAP7_75t_L _08810_}
  {_25926_} {OA332x2_ASAP7_75t_L _08811_}
  {remap1090} {AND2x4_ASAP7_75t_L _08812_}
  {_25928_} {INVx5_ASAP7_75t_L _08813_}
  {_25950_} {AO32x1_ASAP7_75t_L _08835_}
  {_25963_} {AO32x1_ASAP7_75t_L _08848_}
  {_25964_} {AO331x1_ASAP7_75t_L _08849_}
  {_25965_} {OA332x1_ASAP7_75t_L _08850_}
  {_25966_} {OA332x1_ASAP7_75t_L _08851_}
  {_25968_} {OA332x2_ASAP7_75t_L _08853_}
  {_25969_} {INVx4_ASAP7_75t_L _08854_}
  {_25973_} {AO32x1_ASAP7_75t_L _08858_}
  {remap1219} {AO22x1_ASAP7_75t_L _08856_}
  {_25906_} {AO32x1_ASAP7_75t_L _08791_}
  {_25903_} {AO32x1_ASAP7_75t_L _08788_}
  {_25979_} {AO32x1_ASAP7_75t_L _08864_}
  {_21403_} {INVx2_ASAP7_75t_L _04168_}
  {_25988_} {AO32x1_ASAP7_75t_L _08873_}
  {_25989_} {OA332x1_ASAP7_75t_L _08874_}
  {_25990_} {OA332x1_ASAP7_75t_L _08875_}
  {_25992_} {OA332x1_ASAP7_75t_L _08877_}
  {_25993_} {OA332x1_ASAP7_75t_L _08878_}
  {_25995_} {INVx4_ASAP7_75t_L _08880_}
  {_26019_} {AO32x1_ASAP7_75t_L _08904_}
  {_26031_} {AO32x1_ASAP7_75t_L _08916_}
  {_26033_} {AO331x1_ASAP7_75t_L _08918_}
  {_26034_} {OA332x1_ASAP7_75t_L _08919_}
  {_26037_} {OA332x2_ASAP7_75t_L _08922_}
  {_26040_} {AO32x1_ASAP7_75t_L _08925_}
  {rebuffer145} {INVx4_ASAP7_75t_L net145}
  {_25873_} {AO32x1_ASAP7_75t_L _08758_}
  {_25874_} {INVx1_ASAP7_75t_L _08759_}
  {_25905_} {AO32x1_ASAP7_75t_L _08790_}
  {_25952_} {AO32x1_ASAP7_75t_L _08837_}
  {_24645_} {AO32x1_ASAP7_75t_L _07526_}
  {_25972_} {AO32x1_ASAP7_75t_L _08857_}
  {_25970_} {AO32x1_ASAP7_75t_L _08855_}
  {_21355_} {AO21x1_ASAP7_75t_L _04118_}
  {_21356_} {OA21x2_ASAP7_75t_L _04119_}
  {_25980_} {AO32x1_ASAP7_75t_L _08865_}
  {_25909_} {AO32x1_ASAP7_75t_L _08794_}
  {_28797_} {NAND2x1_ASAP7_75t_L _12030_}
  {_21463_} {INVx2_ASAP7_75t_L _04228_}
  {_21470_} {AND2x4_ASAP7_75t_L _04235_}
  {_26290_} {AO22x1_ASAP7_75t_L _09183_}
  {_30795_} {NAND2x1_ASAP7_75t_L _14328_}
  {_30798_} {FAx1_ASAP7_75t_L _14331_}
  {_30799_} {FAx1_ASAP7_75t_L _14333_}
  {_30807_} {FAx1_ASAP7_75t_L _14349_}
  {_30812_} {INVx2_ASAP7_75t_L _14355_}
  {_30821_} {NAND2x1_ASAP7_75t_L _14364_}
  {_24646_} {AO32x1_ASAP7_75t_L _07527_}
  {remap1223} {AO22x1_ASAP7_75t_L _08863_}
  {_24637_} {AO32x1_ASAP7_75t_L _07518_}
  {_24639_} {AO32x1_ASAP7_75t_L _07520_}
  {_24636_} {AO32x1_ASAP7_75t_L _07517_}
  {_26041_} {AO32x1_ASAP7_75t_L _08926_}
  {_21396_} {OR3x2_ASAP7_75t_L _04161_}
  {_28799_} {NAND2x1_ASAP7_75t_L _12032_}
  {_25976_} {AO32x1_ASAP7_75t_L _08861_}
  {_26186_} {AO32x2_ASAP7_75t_L _09079_}
  {_26192_} {AO32x1_ASAP7_75t_L _09085_}
  {_26193_} {AO331x1_ASAP7_75t_L _09086_}
  {_26194_} {OA332x1_ASAP7_75t_L _09087_}
  {_26195_} {OA332x1_ASAP7_75t_L _09088_}
  {_26204_} {INVx5_ASAP7_75t_L _09097_}
  {_26208_} {AO32x1_ASAP7_75t_L _09101_}
  {rebuffer957} {BUFx3_ASAP7_75t_L net953}
  {_26048_} {AO32x1_ASAP7_75t_L _08933_}
  {_20983_} {INVx2_ASAP7_75t_L _03714_}
  {_20984_} {AND2x2_ASAP7_75t_L _03715_}
  {_20985_} {OA332x1_ASAP7_75t_L _03716_}
  {remap1065} {AO21x1_ASAP7_75t_L _03722_}
  {_26102_} {AO32x1_ASAP7_75t_L _08991_}
  {_26103_} {INVx1_ASAP7_75t_L _08992_}
  {_26222_} {AO32x1_ASAP7_75t_L _09115_}
  {_26223_} {AO331x1_ASAP7_75t_L _09116_}
  {_26224_} {OA332x1_ASAP7_75t_L _09117_}
  {_26229_} {OA332x2_ASAP7_75t_L _09122_}
  {_26230_} {INVx3_ASAP7_75t_L _09123_}
  {_26235_} {AO32x1_ASAP7_75t_L _09128_}
  {_24638_} {AO32x1_ASAP7_75t_L _07519_}
  {remap1547} {AO22x1_ASAP7_75t_L _09074_}
  {_26210_} {AO32x1_ASAP7_75t_L _09103_}
  {_25678_} {INVx1_ASAP7_75t_L _08563_}
  {_25682_} {AO32x1_ASAP7_75t_L _08567_}
  {_25684_} {AO331x1_ASAP7_75t_L _08569_}
  {_25685_} {OA332x1_ASAP7_75t_L _08570_}
  {_25686_} {OA332x1_ASAP7_75t_L _08571_}
  {_25687_} {OA332x1_ASAP7_75t_L _08572_}
  {_25688_} {OA332x1_ASAP7_75t_L _08573_}
  {_25690_} {INVx4_ASAP7_75t_L _08575_}
  {_25750_} {AO32x1_ASAP7_75t_L _08635_}
  {_25751_} {INVx1_ASAP7_75t_L _08636_}
  {remap1159} {AO22x1_ASAP7_75t_L _08637_}
  {_25757_} {OA331x1_ASAP7_75t_L _08642_}
  {_25763_} {OA222x2_ASAP7_75t_L _08648_}
  {_25771_} {OA332x1_ASAP7_75t_L _08656_}
  {_25774_} {AO331x2_ASAP7_75t_L _08659_}
  {_25775_} {INVx3_ASAP7_75t_L _08660_}
  {_25786_} {AO32x1_ASAP7_75t_L _08671_}
  {_21571_} {AND2x4_ASAP7_75t_L _04336_}
  {_29062_} {AO32x1_ASAP7_75t_L _12325_}
  {_30977_} {NAND2x1_ASAP7_75t_L _14574_}
  {_30980_} {FAx1_ASAP7_75t_L _14577_}
  {_30981_} {FAx1_ASAP7_75t_L _14579_}
  {_30982_} {FAx1_ASAP7_75t_L _14581_}
  {_30989_} {FAx1_ASAP7_75t_L _14595_}
  {_30994_} {INVx2_ASAP7_75t_L _14601_}
  {_31003_} {NAND2x1_ASAP7_75t_L _14610_}
  {remap1222} {AO22x1_ASAP7_75t_L _08862_}
  {_25785_} {AO32x1_ASAP7_75t_L _08670_}
  {_28801_} {NAND2x1_ASAP7_75t_L _12034_}
  {_25783_} {AO32x1_ASAP7_75t_L _08668_}
  {_21277_} {INVx3_ASAP7_75t_L _04036_}
  {_21280_} {MAJx2_ASAP7_75t_L _04039_}
  {_21282_} {OA21x2_ASAP7_75t_L _04041_}
  {_21288_} {OA332x1_ASAP7_75t_L _04047_}
  {remap1092} {AO21x2_ASAP7_75t_L _04050_}
  {_21294_} {INVx6_ASAP7_75t_L _04053_}
  {_21359_} {AO21x2_ASAP7_75t_L _04122_}
  {_26046_} {AO32x1_ASAP7_75t_L _08931_}
  {rebuffer958} {INVx4_ASAP7_75t_L net954}
  {_26042_} {AO32x1_ASAP7_75t_L _08927_}
  {_26047_} {AO32x1_ASAP7_75t_L _08932_}
  {_26043_} {AO32x1_ASAP7_75t_L _08928_}
  {_26044_} {AO32x1_ASAP7_75t_L _08929_}
  {_24641_} {AO32x1_ASAP7_75t_L _07522_}
  {_25780_} {AO32x1_ASAP7_75t_L _08665_}
  {_21241_} {INVx4_ASAP7_75t_L _04000_}
  {_25921_} {AO32x1_ASAP7_75t_L _08806_}
  {_25954_} {AO32x1_ASAP7_75t_L _08839_}
  {_25959_} {OA22x2_ASAP7_75t_L _08844_}
  {_26045_} {AO32x1_ASAP7_75t_L _08930_}
  {_25776_} {AO32x1_ASAP7_75t_L _08661_}
  {_26039_} {AO32x1_ASAP7_75t_L _08924_}
  {_26236_} {AO32x1_ASAP7_75t_L _09129_}
  {_26021_} {AO32x1_ASAP7_75t_L _08906_}
  {_26026_} {OA22x2_ASAP7_75t_L _08911_}
  {_26206_} {AO32x1_ASAP7_75t_L _09099_}
  {_30999_} {NAND2x1_ASAP7_75t_L _14606_}
  {_26234_} {AO32x1_ASAP7_75t_L _09127_}
  {_24644_} {AO32x1_ASAP7_75t_L _07525_}
  {_21322_} {AO21x2_ASAP7_75t_L _04081_}
  {_21323_} {OA21x2_ASAP7_75t_L _04082_}
  {remap1165} {AO22x2_ASAP7_75t_L _04109_}
  {_24642_} {AO32x1_ASAP7_75t_L _07523_}
  {remap1559} {AO22x1_ASAP7_75t_L _08935_}
  {_24640_} {AO32x1_ASAP7_75t_L _07521_}
  {_21501_} {INVx3_ASAP7_75t_L _04266_}
  {_21504_} {AND2x6_ASAP7_75t_L _04269_}
  {_30823_} {NAND2x1_ASAP7_75t_L _14366_}
  {_30826_} {FAx1_ASAP7_75t_L _14369_}
  {_30827_} {FAx1_ASAP7_75t_L _14371_}
  {_30834_} {FAx1_ASAP7_75t_L _14385_}
  {_30835_} {FAx1_ASAP7_75t_L _14387_}
  {_30840_} {INVx2_ASAP7_75t_L _14393_}
  {_30843_} {NAND2x1_ASAP7_75t_L _14396_}
  {_21278_} {INVx2_ASAP7_75t_L _04037_}
  {_21279_} {NAND2x1_ASAP7_75t_L _04038_}
  {_28985_} {AO32x1_ASAP7_75t_L _12238_}
  {_28986_} {AO221x1_ASAP7_75t_L _12239_}
  {_28987_} {INVx1_ASAP7_75t_L _12240_}
  {_28991_} {FAx1_ASAP7_75t_L _12244_}
  {_28996_} {FAx1_ASAP7_75t_L _12250_}
  {_29044_} {FAx1_ASAP7_75t_L _12306_}
  {_29049_} {INVx2_ASAP7_75t_L _12312_}
  {_29056_} {NAND2x1_ASAP7_75t_L _12319_}
  {_30817_} {NAND2x1_ASAP7_75t_L _14360_}
  {remap1220} {AO22x1_ASAP7_75t_L _08859_}
  {remap1221} {AO22x1_ASAP7_75t_L _08860_}
  {_25784_} {AO32x1_ASAP7_75t_L _08669_}
  {_21466_} {AND2x4_ASAP7_75t_L _04231_}
  {_29845_} {AO32x1_ASAP7_75t_L _13219_}
  {_29846_} {AO221x1_ASAP7_75t_L _13220_}
  {_29901_} {FAx1_ASAP7_75t_L _13283_}
  {_29906_} {INVx2_ASAP7_75t_L _13289_}
  {_29909_} {NAND2x1_ASAP7_75t_L _13292_}
  {rebuffer67} {BUFx3_ASAP7_75t_L net67}
  {_25779_} {AO32x1_ASAP7_75t_L _08664_}
  {_25680_} {INVx1_ASAP7_75t_L _08565_}
  {_25681_} {OA22x2_ASAP7_75t_L _08566_}
  {_31001_} {NAND2x1_ASAP7_75t_L _14608_}
  {_30815_} {NAND2x1_ASAP7_75t_L _14358_}
  {_26237_} {AO32x1_ASAP7_75t_L _09130_}
  {_30849_} {NAND2x1_ASAP7_75t_L _14402_}
  {_28546_} {INVx3_ASAP7_75t_L _11759_}
  {remap1032} {AO22x2_ASAP7_75t_L _08872_}
  {rebuffer887} {INVx3_ASAP7_75t_L net883}
  {_26215_} {AO32x1_ASAP7_75t_L _09108_}
  {_25781_} {AO32x1_ASAP7_75t_L _08666_}
  {_26232_} {AO32x1_ASAP7_75t_L _09125_}
  {_29235_} {AO32x1_ASAP7_75t_L _12518_}
  {_29236_} {AO221x1_ASAP7_75t_L _12519_}
  {_29237_} {INVx1_ASAP7_75t_L _12520_}
  {_29241_} {FAx1_ASAP7_75t_L _12524_}
  {_29246_} {FAx1_ASAP7_75t_L _12530_}
  {_29253_} {FAx1_ASAP7_75t_L _12538_}
  {_29294_} {FAx1_ASAP7_75t_L _12586_}
  {_29304_} {AO221x1_ASAP7_75t_L _12597_}
  {_26231_} {AO32x1_ASAP7_75t_L _09124_}
  {_25907_} {AO32x1_ASAP7_75t_L _08792_}
  {_30845_} {NAND2x1_ASAP7_75t_L _14398_}
  {_26188_} {OA22x2_ASAP7_75t_L _09081_}
  {_21358_} {OA21x2_ASAP7_75t_L _04121_}
  {_28823_} {AO32x1_ASAP7_75t_L _12056_}
  {_28824_} {AO221x1_ASAP7_75t_L _12057_}
  {_28825_} {INVx2_ASAP7_75t_L _12058_}
  {_28829_} {FAx1_ASAP7_75t_L _12062_}
  {_28834_} {FAx1_ASAP7_75t_L _12068_}
  {_28874_} {FAx1_ASAP7_75t_L _12116_}
  {remap1207} {AO21x2_ASAP7_75t_L _12119_}
  {_28877_} {AO221x1_ASAP7_75t_L _12120_}
  {_26209_} {AO32x1_ASAP7_75t_L _09102_}
  {_29907_} {NAND2x1_ASAP7_75t_L _13290_}
  {remap1561} {OAI21x1_ASAP7_75t_L _04166_}
  {_29911_} {NAND2x1_ASAP7_75t_L _13294_}
  {_26233_} {AO32x1_ASAP7_75t_L _09126_}
  {_25900_} {AO32x1_ASAP7_75t_L _08785_}
  {_29054_} {NAND2x1_ASAP7_75t_L _12317_}
  {_29913_} {NAND2x1_ASAP7_75t_L _13296_}
  {_25908_} {AO32x1_ASAP7_75t_L _08793_}
  {_25777_} {AO32x1_ASAP7_75t_L _08662_}
  {_21249_} {AND2x2_ASAP7_75t_L _04008_}
  {_28538_} {INVx1_ASAP7_75t_L _11751_}
  {_28805_} {AO32x1_ASAP7_75t_L _12038_}
  {_28806_} {AO221x2_ASAP7_75t_L _12039_}
  {_28809_} {NAND2x2_ASAP7_75t_L _12042_}
  {_25778_} {AO32x1_ASAP7_75t_L _08663_}
  {_30995_} {NAND2x1_ASAP7_75t_L _14602_}
  {_25782_} {AO32x1_ASAP7_75t_L _08667_}
  {_26238_} {AO32x1_ASAP7_75t_L _09131_}
  {_26214_} {AO32x1_ASAP7_75t_L _09107_}
  {_24605_} {AO32x1_ASAP7_75t_L _07486_}
  {_24606_} {INVx1_ASAP7_75t_L _07487_}
  {_26212_} {AO32x1_ASAP7_75t_L _09105_}
  {_26239_} {AO32x1_ASAP7_75t_L _09132_}
  {_29050_} {NAND2x1_ASAP7_75t_L _12313_}
  {_21491_} {INVx3_ASAP7_75t_L _04256_}
  {_21494_} {AND2x6_ASAP7_75t_L _04259_}
  {rebuffer118} {BUFx2_ASAP7_75t_L net118}
  {_25910_} {AO32x1_ASAP7_75t_L _08795_}
  {_26241_} {AO32x1_ASAP7_75t_L _09134_}
  {_30813_} {NAND2x1_ASAP7_75t_L _14356_}
  {_29058_} {NAND2x1_ASAP7_75t_L _12321_}
  {_30847_} {NAND2x1_ASAP7_75t_L _14400_}
  {_25746_} {AO32x1_ASAP7_75t_L _08631_}
  {_25747_} {INVx1_ASAP7_75t_L _08632_}
  {_21443_} {AND2x6_ASAP7_75t_L _04208_}
  {_26885_} {AO32x1_ASAP7_75t_L _09838_}
  {_30893_} {NAND2x2_ASAP7_75t_L _14460_}
  {_30896_} {FAx1_ASAP7_75t_L _14463_}
  {_30897_} {FAx1_ASAP7_75t_L _14465_}
  {_30898_} {FAx1_ASAP7_75t_L _14467_}
  {_30899_} {FAx1_ASAP7_75t_L _14469_}
  {_30900_} {FAx1_ASAP7_75t_L _14471_}
  {_30901_} {FAx1_ASAP7_75t_L _14473_}
  {_30903_} {FAx1_ASAP7_75t_L _14477_}
  {_30904_} {FAx1_ASAP7_75t_L _14479_}
  {_30905_} {FAx1_ASAP7_75t_L _14481_}
  {remap1197} {AO21x2_ASAP7_75t_L _14484_}
  {_30910_} {INVx3_ASAP7_75t_L _14487_}
  {_30917_} {NAND2x1_ASAP7_75t_L _14494_}
  {_21489_} {INVx3_ASAP7_75t_L _04254_}
  {_26240_} {AO32x1_ASAP7_75t_L _09133_}
  {_21250_} {AND2x2_ASAP7_75t_L _04009_}
  {_21588_} {INVx1_ASAP7_75t_L _04353_}
  {_29147_} {AO22x1_ASAP7_75t_L _12420_}
  {_29703_} {NAND2x2_ASAP7_75t_L _13056_}
  {_29712_} {FAx1_ASAP7_75t_L _13065_}
  {_29715_} {FAx1_ASAP7_75t_L _13069_}
  {_29719_} {FAx1_ASAP7_75t_L _13074_}
  {_29722_} {FAx1_ASAP7_75t_L _13078_}
  {_29726_} {FAx1_ASAP7_75t_L _13083_}
  {_29729_} {FAx1_ASAP7_75t_L _13087_}
  {_29733_} {FAx1_ASAP7_75t_L _13092_}
  {_29736_} {FAx1_ASAP7_75t_L _13096_}
  {_29740_} {FAx1_ASAP7_75t_L _13101_}
  {_29741_} {FAx1_ASAP7_75t_L _13103_}
  {remap1193} {AO21x2_ASAP7_75t_L _13106_}
  {_29746_} {INVx3_ASAP7_75t_L _13109_}
  {_29755_} {NAND2x1_ASAP7_75t_L _13118_}
  {_28793_} {AO221x1_ASAP7_75t_L _12026_}
  {_25902_} {AO32x1_ASAP7_75t_L _08787_}
  {_25580_} {AO32x1_ASAP7_75t_L _08465_}
  {_25581_} {AO331x1_ASAP7_75t_L _08466_}
  {_25582_} {OA332x1_ASAP7_75t_L _08467_}
  {_25583_} {OA332x1_ASAP7_75t_L _08468_}
  {_25584_} {OA332x1_ASAP7_75t_L _08469_}
  {_25585_} {OA332x1_ASAP7_75t_L _08470_}
  {_25587_} {INVx4_ASAP7_75t_L _08472_}
  {_25624_} {AO32x1_ASAP7_75t_L _08509_}
  {_25625_} {INVx1_ASAP7_75t_L _08510_}
  {_25626_} {AO32x1_ASAP7_75t_L _08511_}
  {_25632_} {OA331x1_ASAP7_75t_L _08517_}
  {_25638_} {OA222x2_ASAP7_75t_L _08523_}
  {_25646_} {OA332x1_ASAP7_75t_L _08531_}
  {_25649_} {AO331x2_ASAP7_75t_L _08534_}
  {_25650_} {INVx4_ASAP7_75t_L _08535_}
  {_25663_} {AO32x1_ASAP7_75t_L _08548_}
  {rebuffer959} {INVx3_ASAP7_75t_L net955}
  {_28795_} {NAND2x1_ASAP7_75t_L _12028_}
  {_26459_} {AO32x1_ASAP7_75t_L _09362_}
  {_28145_} {NAND2x2_ASAP7_75t_L _11288_}
  {_28154_} {FAx1_ASAP7_75t_L _11297_}
  {_28157_} {FAx1_ASAP7_75t_L _11301_}
  {_28182_} {FAx1_ASAP7_75t_L _11333_}
  {_28183_} {FAx1_ASAP7_75t_L _11335_}
  {_28186_} {AO221x1_ASAP7_75t_L _11339_}
  {_26207_} {AO32x1_ASAP7_75t_L _09100_}
  {_21462_} {INVx2_ASAP7_75t_L _04227_}
  {rebuffer109} {BUFx3_ASAP7_75t_L net109}
  {_25620_} {AO32x1_ASAP7_75t_L _08505_}
  {_25621_} {INVx1_ASAP7_75t_L _08506_}
  {_25912_} {AO32x1_ASAP7_75t_L _08797_}
  {_25576_} {INVx1_ASAP7_75t_L _08461_}
  {_25578_} {OA22x2_ASAP7_75t_L _08463_}
  {_21579_} {INVx3_ASAP7_75t_L _04344_}
  {_21580_} {AND2x4_ASAP7_75t_L _04345_}
  {_29915_} {NAND2x1_ASAP7_75t_L _13298_}
  {_21350_} {AO21x1_ASAP7_75t_L _04113_}
  {_21351_} {OA21x2_ASAP7_75t_L _04114_}
  {_21370_} {AO32x1_ASAP7_75t_L _04133_}
  {_26205_} {AO32x1_ASAP7_75t_L _09098_}
  {_26213_} {AO32x1_ASAP7_75t_L _09106_}
  {_21402_} {INVx3_ASAP7_75t_L _04167_}
  {_29052_} {NAND2x1_ASAP7_75t_L _12315_}
  {_29338_} {INVx1_ASAP7_75t_L _12631_}
  {_29709_} {AO32x1_ASAP7_75t_L _13062_}
  {remap1512} {AOI221x1_ASAP7_75t_L _13064_}
  {_29744_} {AO221x1_ASAP7_75t_L _13107_}
  {_26258_} {AO32x1_ASAP7_75t_L _09151_}
  {_26259_} {AO331x1_ASAP7_75t_L _09152_}
  {_26260_} {OA332x1_ASAP7_75t_L _09153_}
  {_26267_} {INVx3_ASAP7_75t_L _09160_}
  {_26270_} {AO32x1_ASAP7_75t_L _09163_}
  {_30841_} {NAND2x1_ASAP7_75t_L _14394_}
  {_26115_} {AO32x1_ASAP7_75t_L _09004_}
  {_26116_} {AO331x1_ASAP7_75t_L _09005_}
  {_26117_} {OA332x1_ASAP7_75t_L _09006_}
  {_26118_} {OA332x1_ASAP7_75t_L _09007_}
  {_26127_} {INVx4_ASAP7_75t_L _09016_}
  {_26132_} {AO32x1_ASAP7_75t_L _09021_}
  {_26155_} {INVx2_ASAP7_75t_L _09048_}
  {_24285_} {INVx1_ASAP7_75t_L _07166_}
  {_24286_} {AO32x1_ASAP7_75t_L _07167_}
  {_24287_} {OA332x1_ASAP7_75t_L _07168_}
  {_24288_} {OA332x1_ASAP7_75t_L _07169_}
  {_24289_} {OA332x1_ASAP7_75t_L _07170_}
  {_24290_} {OA332x1_ASAP7_75t_L _07171_}
  {_24291_} {OA332x1_ASAP7_75t_L _07172_}
  {_24293_} {INVx4_ASAP7_75t_L _07174_}
  {_24342_} {AO32x1_ASAP7_75t_L _07223_}
  {_24343_} {INVx1_ASAP7_75t_L _07224_}
  {_24361_} {OA22x2_ASAP7_75t_L _07242_}
  {_24362_} {OA331x1_ASAP7_75t_L _07243_}
  {_24368_} {OA332x1_ASAP7_75t_L _07249_}
  {_24378_} {INVx4_ASAP7_75t_L _07259_}
  {_24382_} {AO32x1_ASAP7_75t_L _07263_}
  {_24564_} {OA22x2_ASAP7_75t_L _07445_}
  {_24389_} {AO32x1_ASAP7_75t_L _07270_}
  {_26211_} {AO32x1_ASAP7_75t_L _09104_}
  {_30997_} {NAND2x1_ASAP7_75t_L _14604_}
  {_20951_} {AND2x2_ASAP7_75t_L _03682_}
  {_20953_} {OA332x1_ASAP7_75t_L _03684_}
  {_21119_} {AO21x1_ASAP7_75t_L _03866_}
  {_21120_} {OA21x2_ASAP7_75t_L _03867_}
  {_21136_} {AO221x1_ASAP7_75t_L _03887_}
  {_21137_} {AO332x1_ASAP7_75t_L _03888_}
  {_21138_} {OA332x1_ASAP7_75t_L _03889_}
  {_21196_} {AND3x1_ASAP7_75t_L _03955_}
  {_21197_} {INVx2_ASAP7_75t_L _03956_}
  {_21220_} {OA222x2_ASAP7_75t_L _03979_}
  {_21221_} {OAI21x1_ASAP7_75t_L _03980_}
  {_26287_} {INVx3_ASAP7_75t_L _09180_}
  {_26968_} {AO22x1_ASAP7_75t_L _09931_}
  {_28484_} {NAND2x2_ASAP7_75t_L _11687_}
  {_28493_} {FAx1_ASAP7_75t_L _11696_}
  {_28496_} {FAx1_ASAP7_75t_L _11700_}
  {_28500_} {FAx1_ASAP7_75t_L _11705_}
  {_28503_} {FAx1_ASAP7_75t_L _11709_}
  {_28507_} {FAx1_ASAP7_75t_L _11714_}
  {_28510_} {FAx1_ASAP7_75t_L _11718_}
  {_28514_} {FAx1_ASAP7_75t_L _11723_}
  {_28517_} {FAx1_ASAP7_75t_L _11727_}
  {_28521_} {FAx1_ASAP7_75t_L _11732_}
  {_28522_} {FAx1_ASAP7_75t_L _11734_}
  {_28525_} {AO221x1_ASAP7_75t_L _11738_}
  {_30919_} {NAND2x1_ASAP7_75t_L _14496_}
  {_30819_} {NAND2x1_ASAP7_75t_L _14362_}
  {_28188_} {INVx4_ASAP7_75t_L _11341_}
  {_28189_} {NAND2x1_ASAP7_75t_L _11342_}
  {remap1540} {AO22x2_ASAP7_75t_L _08905_}
  {_24385_} {AO32x1_ASAP7_75t_L _07266_}
  {_26184_} {AO32x2_ASAP7_75t_L _09077_}
  {_21224_} {OA222x2_ASAP7_75t_L _03983_}
  {_21225_} {OAI21x1_ASAP7_75t_L _03984_}
  {_26273_} {AO32x1_ASAP7_75t_L _09166_}
  {_25422_} {INVx1_ASAP7_75t_L _08307_}
  {_25424_} {AO32x1_ASAP7_75t_L _08309_}
  {_25425_} {AO331x1_ASAP7_75t_L _08310_}
  {_25426_} {OA332x1_ASAP7_75t_L _08311_}
  {_25427_} {OA332x1_ASAP7_75t_L _08312_}
  {_25428_} {OA332x1_ASAP7_75t_L _08313_}
  {_25429_} {OA332x1_ASAP7_75t_L _08314_}
  {remap1088} {AND2x4_ASAP7_75t_L _08315_}
  {_25431_} {INVx4_ASAP7_75t_L _08316_}
  {remap1116} {AO22x1_ASAP7_75t_L _08380_}
  {_25496_} {INVx1_ASAP7_75t_L _08381_}
  {remap1545} {AO22x1_ASAP7_75t_L _08383_}
  {_25504_} {OA331x1_ASAP7_75t_L _08389_}
  {remap1172} {OA21x2_ASAP7_75t_L _08395_}
  {_25517_} {OA332x1_ASAP7_75t_L _08402_}
  {_25520_} {AO331x2_ASAP7_75t_L _08405_}
  {_25521_} {INVx3_ASAP7_75t_L _08406_}
  {_25527_} {AO32x1_ASAP7_75t_L _08412_}
  {_21543_} {AND2x4_ASAP7_75t_L _04308_}
  {_28975_} {AO32x1_ASAP7_75t_L _12228_}
  {_30851_} {NAND2x1_ASAP7_75t_L _14404_}
  {_30853_} {FAx1_ASAP7_75t_L _14406_}
  {_30854_} {FAx1_ASAP7_75t_L _14408_}
  {_30855_} {FAx1_ASAP7_75t_L _14410_}
  {_30862_} {FAx1_ASAP7_75t_L _14424_}
  {_30865_} {AO221x1_ASAP7_75t_L _14428_}
  {_24282_} {INVx1_ASAP7_75t_L _07163_}
  {_24283_} {AO32x1_ASAP7_75t_L _07164_}
  {_26105_} {AO32x1_ASAP7_75t_L _08994_}
  {_26106_} {INVx1_ASAP7_75t_L _08995_}
  {_28197_} {NAND2x1_ASAP7_75t_L _11350_}
  {_21218_} {OA222x2_ASAP7_75t_L _03977_}
  {_21219_} {OAI21x1_ASAP7_75t_L _03978_}
  {_29753_} {NAND2x1_ASAP7_75t_L _13116_}
  {_24384_} {AO32x1_ASAP7_75t_L _07265_}
  {_29751_} {NAND2x1_ASAP7_75t_L _13114_}
  {_21541_} {INVx2_ASAP7_75t_L _04306_}
  {_21542_} {AND2x6_ASAP7_75t_L _04307_}
  {_29591_} {NAND2x1_ASAP7_75t_L _12924_}
  {_29602_} {FAx1_ASAP7_75t_L _12935_}
  {_29603_} {FAx1_ASAP7_75t_L _12937_}
  {_29629_} {FAx1_ASAP7_75t_L _12971_}
  {_29634_} {INVx2_ASAP7_75t_L _12977_}
  {_29643_} {NAND2x1_ASAP7_75t_L _12986_}
  {_24558_} {INVx1_ASAP7_75t_L _07439_}
  {_24560_} {AO32x1_ASAP7_75t_L _07441_}
  {_25652_} {AO32x1_ASAP7_75t_L _08537_}
  {_26800_} {AO32x1_ASAP7_75t_L _09743_}
  {_25575_} {INVx1_ASAP7_75t_L _08460_}
  {_24663_} {INVx1_ASAP7_75t_L _07544_}
  {_24664_} {OA22x2_ASAP7_75t_L _07545_}
  {_24667_} {AO331x1_ASAP7_75t_L _07548_}
  {_24668_} {OA332x1_ASAP7_75t_L _07549_}
  {_24669_} {OA332x1_ASAP7_75t_L _07550_}
  {_24670_} {OA332x1_ASAP7_75t_L _07551_}
  {_24671_} {OA332x1_ASAP7_75t_L _07552_}
  {remap1083} {AND2x4_ASAP7_75t_L _07553_}
  {_24673_} {INVx5_ASAP7_75t_L _07554_}
  {_24732_} {OAI22x1_ASAP7_75t_L _07613_}
  {_24733_} {INVx1_ASAP7_75t_L _07614_}
  {remap1550} {AO22x1_ASAP7_75t_L _07615_}
  {_24739_} {OA331x1_ASAP7_75t_L _07620_}
  {_24758_} {OA332x1_ASAP7_75t_L _07643_}
  {_24770_} {INVx3_ASAP7_75t_L _07655_}
  {_24783_} {AO32x1_ASAP7_75t_L _07668_}
  {_24380_} {AO32x1_ASAP7_75t_L _07261_}
  {_29828_} {INVx1_ASAP7_75t_L _13201_}
  {_30149_} {AO32x1_ASAP7_75t_L _13572_}
  {_30150_} {AO221x1_ASAP7_75t_L _13573_}
  {_30151_} {INVx1_ASAP7_75t_L _13574_}
  {_30152_} {FAx1_ASAP7_75t_L _13575_}
  {_30156_} {FAx1_ASAP7_75t_L _13580_}
  {_30157_} {FAx1_ASAP7_75t_L _13582_}
  {_30182_} {FAx1_ASAP7_75t_L _13614_}
  {_30185_} {INVx2_ASAP7_75t_L _13618_}
  {_30194_} {NAND2x1_ASAP7_75t_L _13627_}
  {_28879_} {INVx3_ASAP7_75t_L _12122_}
  {_28884_} {NAND2x1_ASAP7_75t_L _12127_}
  {_28527_} {INVx2_ASAP7_75t_L _11740_}
  {_28536_} {NAND2x1_ASAP7_75t_L _11749_}
  {_26277_} {AO32x1_ASAP7_75t_L _09170_}
  {_24407_} {INVx1_ASAP7_75t_L _07288_}
  {remap1022} {AO22x1_ASAP7_75t_L _07289_}
  {_24412_} {OA332x1_ASAP7_75t_L _07293_}
  {_24413_} {OA332x1_ASAP7_75t_L _07294_}
  {_24414_} {OA332x1_ASAP7_75t_L _07295_}
  {_24415_} {OA332x1_ASAP7_75t_L _07296_}
  {_24416_} {OA332x1_ASAP7_75t_L _07297_}
  {remap1081} {AND2x4_ASAP7_75t_L _07298_}
  {_24418_} {INVx3_ASAP7_75t_L _07299_}
  {_24465_} {AO32x1_ASAP7_75t_L _07346_}
  {_24466_} {INVx1_ASAP7_75t_L _07347_}
  {_24485_} {OA22x2_ASAP7_75t_L _07366_}
  {_24486_} {OA331x1_ASAP7_75t_L _07367_}
  {remap1170} {OA21x2_ASAP7_75t_L _07372_}
  {_24502_} {INVx3_ASAP7_75t_L _07383_}
  {_24510_} {AO32x1_ASAP7_75t_L _07391_}
  {_24779_} {AO32x1_ASAP7_75t_L _07664_}
  {_21464_} {AND2x4_ASAP7_75t_L _04229_}
  {_28195_} {NAND2x1_ASAP7_75t_L _11348_}
  {_26269_} {AO32x1_ASAP7_75t_L _09162_}
  {_21117_} {OA21x2_ASAP7_75t_L _03864_}
  {_21118_} {AO21x1_ASAP7_75t_L _03865_}
  {_26278_} {AO32x1_ASAP7_75t_L _09171_}
  {_30915_} {NAND2x1_ASAP7_75t_L _14492_}
  {_24509_} {AO32x1_ASAP7_75t_L _07390_}
  {_30867_} {INVx2_ASAP7_75t_L _14430_}
  {_30874_} {NAND2x1_ASAP7_75t_L _14437_}
  {_21222_} {OA222x2_ASAP7_75t_L _03981_}
  {_21223_} {OAI21x1_ASAP7_75t_L _03982_}
  {_28534_} {NAND2x1_ASAP7_75t_L _11747_}
  {_30911_} {NAND2x1_ASAP7_75t_L _14488_}
  {_21099_} {AO21x1_ASAP7_75t_L _03842_}
  {_21100_} {OA21x2_ASAP7_75t_L _03843_}
  {_30876_} {NAND2x1_ASAP7_75t_L _14439_}
  {_24388_} {AO32x1_ASAP7_75t_L _07269_}
  {_29639_} {NAND2x1_ASAP7_75t_L _12982_}
  {_30868_} {NAND2x1_ASAP7_75t_L _14431_}
  {_28886_} {NAND2x1_ASAP7_75t_L _12129_}
  {_21157_} {INVx1_ASAP7_75t_L _03908_}
  {_24354_} {OAI22x1_ASAP7_75t_L _07235_}
  {_24355_} {INVx1_ASAP7_75t_L _07236_}
  {_24356_} {AO32x1_ASAP7_75t_L _07237_}
  {_24387_} {AO32x1_ASAP7_75t_L _07268_}
  {_26286_} {INVx3_ASAP7_75t_L _09179_}
  {_30087_} {NAND2x1_ASAP7_75t_L _13500_}
  {_30096_} {FAx1_ASAP7_75t_L _13509_}
  {_30099_} {FAx1_ASAP7_75t_L _13513_}
  {_30110_} {FAx1_ASAP7_75t_L _13527_}
  {_30125_} {FAx1_ASAP7_75t_L _13547_}
  {_30139_} {NAND2x1_ASAP7_75t_L _13562_}
  {_25661_} {AO32x1_ASAP7_75t_L _08546_}
  {_25534_} {AO32x1_ASAP7_75t_L _08419_}
  {_28191_} {NAND2x1_ASAP7_75t_L _11344_}
  {_25804_} {INVx1_ASAP7_75t_L _08689_}
  {_24507_} {AO32x1_ASAP7_75t_L _07388_}
  {_20948_} {INVx3_ASAP7_75t_L _03679_}
  {_24154_} {AO32x1_ASAP7_75t_L _07035_}
  {_24155_} {AO331x2_ASAP7_75t_L _07036_}
  {_24156_} {OA332x1_ASAP7_75t_L _07037_}
  {_24157_} {OA332x1_ASAP7_75t_L _07038_}
  {_24158_} {OA332x1_ASAP7_75t_L _07039_}
  {_24159_} {OA332x2_ASAP7_75t_L _07040_}
  {remap1101} {OAI21x1_ASAP7_75t_L _07042_}
  {_25951_} {AO32x1_ASAP7_75t_L _08836_}
  {_25953_} {INVx1_ASAP7_75t_L _08838_}
  {_30938_} {INVx2_ASAP7_75t_L _14525_}
  {_30945_} {NAND2x1_ASAP7_75t_L _14532_}
  {_30921_} {NAND2x1_ASAP7_75t_L _14498_}
  {_30924_} {FAx1_ASAP7_75t_L _14501_}
  {_30925_} {FAx1_ASAP7_75t_L _14503_}
  {_30933_} {FAx1_ASAP7_75t_L _14519_}
  {_28882_} {NAND2x1_ASAP7_75t_L _12125_}
  {_30913_} {NAND2x1_ASAP7_75t_L _14490_}
  {_29641_} {NAND2x1_ASAP7_75t_L _12984_}
  {_29814_} {INVx1_ASAP7_75t_L _13187_}
  {_30141_} {AO32x1_ASAP7_75t_L _13564_}
  {_30142_} {AO221x1_ASAP7_75t_L _13565_}
  {_30143_} {NAND2x1_ASAP7_75t_L _13566_}
  {_30192_} {NAND2x1_ASAP7_75t_L _13625_}
  {_24381_} {AO32x1_ASAP7_75t_L _07262_}
  {_30918_} {OR2x2_ASAP7_75t_L _14495_}
  {_26275_} {AO32x1_ASAP7_75t_L _09168_}
  {_28719_} {AO32x1_ASAP7_75t_L _11942_}
  {_28720_} {AO221x1_ASAP7_75t_L _11943_}
  {_30137_} {NAND2x1_ASAP7_75t_L _13560_}
  {_24391_} {AO32x1_ASAP7_75t_L _07272_}
  {_24802_} {INVx1_ASAP7_75t_L _07687_}
  {_24803_} {AO32x1_ASAP7_75t_L _07688_}
  {_24804_} {OA332x1_ASAP7_75t_L _07689_}
  {_24805_} {OA332x1_ASAP7_75t_L _07690_}
  {_24806_} {OA332x1_ASAP7_75t_L _07691_}
  {_24807_} {OA332x1_ASAP7_75t_L _07692_}
  {_24808_} {OA332x1_ASAP7_75t_L _07693_}
  {_24810_} {INVx4_ASAP7_75t_L _07695_}
  {_24868_} {AO32x1_ASAP7_75t_L _07753_}
  {_24869_} {INVx1_ASAP7_75t_L _07754_}
  {_24871_} {AO32x1_ASAP7_75t_L _07756_}
  {_24877_} {OA331x1_ASAP7_75t_L _07762_}
  {_24882_} {OA332x1_ASAP7_75t_L _07767_}
  {_24894_} {INVx3_ASAP7_75t_L _07779_}
  {_24908_} {AO32x1_ASAP7_75t_L _07793_}
  {_21566_} {INVx2_ASAP7_75t_L _04331_}
  {_21570_} {AND2x4_ASAP7_75t_L _04335_}
  {_27872_} {AO221x1_ASAP7_75t_L _10975_}
  {_27882_} {FAx1_ASAP7_75t_L _10985_}
  {_27883_} {FAx1_ASAP7_75t_L _10987_}
  {_27911_} {FAx1_ASAP7_75t_L _11023_}
  {_27916_} {INVx2_ASAP7_75t_L _11029_}
  {_27921_} {NAND2x1_ASAP7_75t_L _11034_}
  {rebuffer131} {BUFx3_ASAP7_75t_L net131}
  {_30908_} {AO21x1_ASAP7_75t_L _14485_}
  {_24782_} {AO32x1_ASAP7_75t_L _07667_}
  {_26288_} {INVx4_ASAP7_75t_L _09181_}
  {_28193_} {NAND2x1_ASAP7_75t_L _11346_}
  {_30872_} {NAND2x1_ASAP7_75t_L _14435_}
  {_30135_} {NAND2x1_ASAP7_75t_L _13558_}
  {_29747_} {NAND2x1_ASAP7_75t_L _13110_}
  {_24390_} {AO32x1_ASAP7_75t_L _07271_}
  {_28530_} {NAND2x1_ASAP7_75t_L _11743_}
  {_30196_} {NAND2x1_ASAP7_75t_L _13629_}
  {_29749_} {NAND2x1_ASAP7_75t_L _13112_}
  {_29317_} {INVx2_ASAP7_75t_L _12610_}
  {_29701_} {AO32x1_ASAP7_75t_L _13054_}
  {_29702_} {AO221x2_ASAP7_75t_L _13055_}
  {_24281_} {INVx1_ASAP7_75t_L _07162_}
  {_25491_} {AO32x1_ASAP7_75t_L _08376_}
  {_25492_} {INVx1_ASAP7_75t_L _08377_}
  {_26108_} {AO32x1_ASAP7_75t_L _08997_}
  {_26109_} {INVx1_ASAP7_75t_L _08998_}
  {_26221_} {OA22x2_ASAP7_75t_L _09114_}
  {_25051_} {INVx1_ASAP7_75t_L _07936_}
  {_25052_} {AO32x1_ASAP7_75t_L _07937_}
  {_25056_} {OA332x1_ASAP7_75t_L _07941_}
  {_25057_} {OA332x1_ASAP7_75t_L _07942_}
  {_25058_} {OA332x1_ASAP7_75t_L _07943_}
  {_25059_} {OA332x1_ASAP7_75t_L _07944_}
  {_25060_} {OA332x2_ASAP7_75t_L _07945_}
  {_25119_} {AO32x1_ASAP7_75t_L _08004_}
  {_25122_} {AO32x1_ASAP7_75t_L _08007_}
  {_25127_} {OA331x1_ASAP7_75t_L _08012_}
  {_25132_} {OA332x1_ASAP7_75t_L _08017_}
  {_25143_} {INVx3_ASAP7_75t_L _08028_}
  {_25147_} {INVx1_ASAP7_75t_L _08032_}
  {_25157_} {AO32x1_ASAP7_75t_L _08042_}
  {_28532_} {NAND2x1_ASAP7_75t_L _11745_}
  {_25655_} {AO32x1_ASAP7_75t_L _08540_}
  {_28880_} {NAND2x1_ASAP7_75t_L _12123_}
  {_25756_} {OA22x2_ASAP7_75t_L _08641_}
  {_24907_} {AO32x1_ASAP7_75t_L _07792_}
  {_25660_} {AO32x1_ASAP7_75t_L _08545_}
  {_30870_} {NAND2x1_ASAP7_75t_L _14433_}
  {_25653_} {AO32x1_ASAP7_75t_L _08538_}
  {_25148_} {AO32x1_ASAP7_75t_L _08033_}
  {_26272_} {AO32x1_ASAP7_75t_L _09165_}
  {_28528_} {NAND2x1_ASAP7_75t_L _11741_}
  {remap1201} {AO22x1_ASAP7_75t_L _07657_}
  {_24901_} {AO32x1_ASAP7_75t_L _07786_}
  {_21568_} {INVx2_ASAP7_75t_L _04333_}
  {_29318_} {INVx2_ASAP7_75t_L _12611_}
  {remap1532} {OAI21x1_ASAP7_75t_L _07947_}
  {_26810_} {AO32x1_ASAP7_75t_L _09753_}
  {_26811_} {AO331x2_ASAP7_75t_L _09754_}
  {_26812_} {INVx4_ASAP7_75t_L _09755_}
  {_24383_} {AO32x1_ASAP7_75t_L _07264_}
  {_21097_} {OA21x2_ASAP7_75t_L _03840_}
  {_21098_} {AO21x1_ASAP7_75t_L _03841_}
  {_21567_} {AND2x2_ASAP7_75t_L _04332_}
  {_21344_} {AO21x1_ASAP7_75t_L _04107_}
  {_21345_} {OA21x2_ASAP7_75t_L _04108_}
  {_26133_} {AO32x1_ASAP7_75t_L _09022_}
  {_25050_} {INVx1_ASAP7_75t_L _07935_}
  {_26271_} {AO32x1_ASAP7_75t_L _09164_}
  {_26135_} {AO32x1_ASAP7_75t_L _09024_}
  {_24896_} {AO32x1_ASAP7_75t_L _07781_}
  {_26274_} {AO32x1_ASAP7_75t_L _09167_}
  {_28888_} {NAND2x1_ASAP7_75t_L _12131_}
  {_30190_} {NAND2x1_ASAP7_75t_L _13623_}
  {_26544_} {AO32x1_ASAP7_75t_L _09457_}
  {remap1141} {OA22x2_ASAP7_75t_L _07750_}
  {_24899_} {AO32x1_ASAP7_75t_L _07784_}
  {_26268_} {AO32x1_ASAP7_75t_L _09161_}
  {_30914_} {OR2x2_ASAP7_75t_L _14491_}
  {_29635_} {NAND2x1_ASAP7_75t_L _12978_}
  {_24898_} {AO32x1_ASAP7_75t_L _07783_}
  {_26137_} {AO32x1_ASAP7_75t_L _09026_}
  {_25656_} {AO32x1_ASAP7_75t_L _08541_}
  {_29164_} {AO32x1_ASAP7_75t_L _12437_}
  {_29165_} {AO221x1_ASAP7_75t_L _12438_}
  {_29166_} {INVx1_ASAP7_75t_L _12439_}
  {_29170_} {FAx1_ASAP7_75t_L _12443_}
  {_29171_} {FAx1_ASAP7_75t_L _12445_}
  {_29184_} {FAx1_ASAP7_75t_L _12461_}
  {_29213_} {FAx1_ASAP7_75t_L _12495_}
  {_29219_} {INVx2_ASAP7_75t_L _12502_}
  {_29228_} {NAND2x1_ASAP7_75t_L _12511_}
  {_27827_} {AO221x1_ASAP7_75t_L _10920_}
  {_27828_} {INVx1_ASAP7_75t_L _10921_}
  {_27829_} {FAx1_ASAP7_75t_L _10922_}
  {_27840_} {FAx1_ASAP7_75t_L _10938_}
  {_27854_} {FAx1_ASAP7_75t_L _10956_}
  {_27857_} {AO21x2_ASAP7_75t_L _10960_}
  {_27858_} {INVx2_ASAP7_75t_L _10961_}
  {_27869_} {NAND2x1_ASAP7_75t_L _10972_}
  {rebuffer125} {BUFx3_ASAP7_75t_L net125}
  {_24781_} {AO32x1_ASAP7_75t_L _07666_}
  {_27925_} {NAND2x1_ASAP7_75t_L _11038_}
  {_24009_} {INVx1_ASAP7_75t_L _06890_}
  {_24014_} {AO32x1_ASAP7_75t_L _06895_}
  {_24015_} {AO331x1_ASAP7_75t_L _06896_}
  {_24017_} {OA332x1_ASAP7_75t_L _06898_}
  {_24018_} {OA332x1_ASAP7_75t_L _06899_}
  {_24019_} {OA332x2_ASAP7_75t_L _06900_}
  {_24082_} {AO32x2_ASAP7_75t_L _06963_}
  {_24083_} {INVx2_ASAP7_75t_L _06964_}
  {remap1146} {AO22x2_ASAP7_75t_L _06966_}
  {_24090_} {OA331x1_ASAP7_75t_L _06971_}
  {_24095_} {OA332x1_ASAP7_75t_L _06976_}
  {_24107_} {INVx4_ASAP7_75t_L _06988_}
  {_24120_} {AO32x1_ASAP7_75t_L _07001_}
  {_24016_} {OA332x2_ASAP7_75t_L _06897_}
  {_30133_} {NAND2x1_ASAP7_75t_L _13556_}
  {_28547_} {INVx2_ASAP7_75t_L _11760_}
  {_26138_} {AO32x1_ASAP7_75t_L _09027_}
  {_25654_} {AO32x1_ASAP7_75t_L _08539_}
  {_25150_} {AO32x1_ASAP7_75t_L _08035_}
  {_25151_} {AO32x1_ASAP7_75t_L _08036_}
  {_24777_} {AO32x1_ASAP7_75t_L _07662_}
  {_30916_} {OR2x2_ASAP7_75t_L _14493_}
  {_26128_} {AO32x1_ASAP7_75t_L _09017_}
  {_26276_} {AO32x1_ASAP7_75t_L _09169_}
  {_24904_} {AO32x1_ASAP7_75t_L _07789_}
  {_30583_} {FAx1_ASAP7_75t_L _14076_}
  {_30586_} {FAx1_ASAP7_75t_L _14080_}
  {_30614_} {FAx1_ASAP7_75t_L _14116_}
  {_30619_} {INVx2_ASAP7_75t_L _14122_}
  {_30628_} {NAND2x1_ASAP7_75t_L _14131_}
  {_21556_} {INVx2_ASAP7_75t_L _04321_}
  {_26714_} {AO32x1_ASAP7_75t_L _09647_}
  {_21480_} {INVx3_ASAP7_75t_L _04245_}
  {_21484_} {AND2x6_ASAP7_75t_L _04249_}
  {_28721_} {AO22x1_ASAP7_75t_L _11944_}
  {_24284_} {INVx1_ASAP7_75t_L _07165_}
  {_26129_} {AO32x1_ASAP7_75t_L _09018_}
  {_26082_} {INVx4_ASAP7_75t_L _08971_}
  {_26104_} {AO32x1_ASAP7_75t_L _08993_}
  {_26253_} {INVx1_ASAP7_75t_L _09146_}
  {_27867_} {NAND2x1_ASAP7_75t_L _10970_}
  {_25659_} {AO32x1_ASAP7_75t_L _08544_}
  {_24771_} {AO32x1_ASAP7_75t_L _07656_}
  {_25658_} {AO32x1_ASAP7_75t_L _08543_}
  {_24902_} {AO32x1_ASAP7_75t_L _07787_}
  {_30912_} {OR2x2_ASAP7_75t_L _14489_}
  {_26130_} {AO32x1_ASAP7_75t_L _09019_}
  {_27923_} {NAND2x1_ASAP7_75t_L _11036_}
  {_30947_} {NAND2x1_ASAP7_75t_L _14534_}
  {_30128_} {AO221x1_ASAP7_75t_L _13551_}
  {_21539_} {INVx2_ASAP7_75t_L _04304_}
  {rebuffer123} {BUFx3_ASAP7_75t_L net123}
  {_20994_} {INVx4_ASAP7_75t_L _03725_}
  {_26131_} {AO32x1_ASAP7_75t_L _09020_}
  {_26256_} {OA22x2_ASAP7_75t_L _09149_}
  {_24856_} {AO32x1_ASAP7_75t_L _07741_}
  {_24857_} {INVx1_ASAP7_75t_L _07742_}
  {_24876_} {OA22x2_ASAP7_75t_L _07761_}
  {_25651_} {AO32x1_ASAP7_75t_L _08536_}
  {_29637_} {NAND2x1_ASAP7_75t_L _12980_}
  {_30188_} {NAND2x1_ASAP7_75t_L _13621_}
}

set xtalk_glitch_drivers {
  {u_combiner.slot_index[6][2]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00033_ 2.38}
  {u_combiner.slot_index[7][2]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00029_ 2.33}
  {u_combiner.slot_index[4][2]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00041_ 2.30}
  {u_combiner.slot_index[6][0]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00031_ 2.25}
  {_20749_} {INVx1_ASAP7_75t_L net822 2.23}
  {u_combiner.slot_index[7][3]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00030_ 2.15}
  {u_combiner.slot_index[4][3]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00042_ 2.13}
  {u_combiner.slot_index[5][0]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00035_ 2.12}
  {u_combiner.slot_index[5][1]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00036_ 2.10}
  {u_combiner.slot_index[4][0]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00039_ 2.06}
  {u_combiner.slot_index[5][3]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00038_ 2.06}
  {_20801_} {INVx1_ASAP7_75t_L _03528_ 2.05}
  {_20800_} {INVx1_ASAP7_75t_L _03527_ 2.05}
  {u_combiner.slot_index[4][1]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00040_ 2.04}
  {u_combiner.slot_index[7][1]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00028_ 2.02}
  {u_combiner.slot_index[5][2]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00037_ 2.01}
  {_20750_} {INVx1_ASAP7_75t_L net823 1.97}
  {_20748_} {INVx1_ASAP7_75t_L net821 1.96}
  {u_combiner.slot_index[6][3]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00034_ 1.95}
  {output851} {BUFx2_ASAP7_75t_L net2133 1.94}
  {u_combiner.slot_index[6][1]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00032_ 1.94}
  {_28562_} {AO221x2_ASAP7_75t_L _11775_ 1.91}
  {u_trees.decision_index[0][0]$_DFF_P_} {SDFHx2_ASAP7_75t_L _00021_ 1.86}
  {rebuffer37} {BUFx2_ASAP7_75t_L net37 1.83}
  {u_combiner.class_sum_cx[0][0][1][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01047_ 1.82}
  {rebuffer142} {INVx1_ASAP7_75t_L net142 1.82}
  {_24398_} {INVx1_ASAP7_75t_L _07279_ 1.81}
  {u_trees.decision_index[0][2]$_DFF_P_} {SDFHx2_ASAP7_75t_L _00023_ 1.78}
  {u_trees.decision_index[1][1]$_DFF_P_} {SDFHx2_ASAP7_75t_L _00016_ 1.77}
  {_20799_} {INVx1_ASAP7_75t_L _03526_ 1.75}
  {_28981_} {AO221x2_ASAP7_75t_L _12234_ 1.74}
  {u_combiner.class_sum_cx[4][0][1][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00999_ 1.74}
  {_28785_} {AO221x2_ASAP7_75t_L _12018_ 1.72}
  {_20798_} {INVx1_ASAP7_75t_L _03525_ 1.70}
  {_21560_} {AND2x4_ASAP7_75t_SL _04325_ 1.70}
  {_28628_} {INVx1_ASAP7_75t_L _11844_ 1.69}
  {_26386_} {INVx1_ASAP7_75t_L _09284_ 1.69}
  {_28813_} {AO221x2_ASAP7_75t_L _12046_ 1.68}
  {rebuffer764} {INVx6_ASAP7_75t_L net764 1.68}
  {_28540_} {INVx2_ASAP7_75t_L _11753_ 1.67}
  {_29345_} {INVx1_ASAP7_75t_L _12639_ 1.67}
  {u_trees.decision_index[1][0]$_DFF_P_} {SDFHx2_ASAP7_75t_L _00015_ 1.67}
  {rebuffer38} {BUFx3_ASAP7_75t_L net38 1.67}
  {rebuffer57} {INVx1_ASAP7_75t_L net57 1.66}
  {u_trees.decision_index[1][2]$_DFF_P_} {SDFHx2_ASAP7_75t_L _00017_ 1.66}
  {_21466_} {AND2x4_ASAP7_75t_L _04231_ 1.65}
  {_29938_} {FAx1_ASAP7_75t_SL _13325_ 1.65}
  {u_trees.decision_slot[1][1]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00020_ 1.64}
  {_28594_} {INVx1_ASAP7_75t_L _11808_ 1.64}
  {_30335_} {INVx1_ASAP7_75t_L _13789_ 1.64}
  {u_combiner.class_sum_cx[1][1][1][10]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01226_ 1.63}
  {u_combiner.class_sum_cx[0][1][0][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01335_ 1.63}
  {_29931_} {FAx1_ASAP7_75t_SL _13316_ 1.62}
  {_24003_} {INVx2_ASAP7_75t_L _06884_ 1.62}
  {_24366_} {AO32x1_ASAP7_75t_L _07247_ 1.62}
  {_28684_} {INVx1_ASAP7_75t_L _11904_ 1.62}
  {u_combiner.class_sum_cy[0][1][0][8]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00948_ 1.62}
  {_28667_} {INVx1_ASAP7_75t_L _11886_ 1.62}
  {_26304_} {AO221x2_ASAP7_75t_L _09197_ 1.61}
  {_24001_} {INVx1_ASAP7_75t_L _06882_ 1.61}
  {rebuffer139} {BUFx3_ASAP7_75t_L net139 1.61}
  {rebuffer41} {BUFx2_ASAP7_75t_L net41 1.60}
  {u_combiner.class_sum_cx[0][1][1][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01239_ 1.60}
  {_27632_} {INVx1_ASAP7_75t_L _10695_ 1.59}
  {_32206_} {FAx1_ASAP7_75t_L _15934_ 1.59}
  {_29331_} {INVx1_ASAP7_75t_L _12624_ 1.58}
  {_28915_} {FAx1_ASAP7_75t_L _12160_ 1.58}
  {u_combiner.class_sum_cx[0][1][0][7]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01331_ 1.58}
  {_24675_} {AO32x1_ASAP7_75t_L _07556_ 1.58}
  {_27095_} {INVx1_ASAP7_75t_L _10071_ 1.57}
  {u_combiner.class_sum_cy[4][1][0][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00903_ 1.57}
  {u_combiner.class_sum_cx[0][1][1][9]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01237_ 1.57}
  {_24325_} {AO32x1_ASAP7_75t_L _07206_ 1.57}
  {_28047_} {INVx1_ASAP7_75t_L _11180_ 1.56}
  {_32185_} {FAx1_ASAP7_75t_L _15907_ 1.56}
  {_29378_} {INVx1_ASAP7_75t_L _12676_ 1.56}
  {_26358_} {INVx1_ASAP7_75t_L _09254_ 1.56}
  {u_combiner.slot_valid[0]$_DFF_P_} {SDFHx2_ASAP7_75t_L _03416_ 1.56}
  {u_combiner.slot_index[7][0]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00027_ 1.55}
  {_29332_} {INVx1_ASAP7_75t_L _12625_ 1.55}
  {_26414_} {INVx1_ASAP7_75t_L _09314_ 1.55}
  {_25793_} {INVx1_ASAP7_75t_L _08678_ 1.55}
  {_26943_} {AO221x1_ASAP7_75t_L _09904_ 1.55}
  {_29327_} {INVx1_ASAP7_75t_L _12620_ 1.55}
  {_26465_} {AO221x2_ASAP7_75t_L _09368_ 1.55}
  {u_combiner.class_sum_cy[1][0][1][8]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00648_ 1.55}
  {_21464_} {AND2x4_ASAP7_75t_L _04229_ 1.55}
  {_24649_} {INVx1_ASAP7_75t_L _07530_ 1.54}
  {_27722_} {FAx1_ASAP7_75t_SL _10798_ 1.54}
  {u_combiner.class_sum_cy[1][0][0][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00747_ 1.54}
  {_27618_} {INVx1_ASAP7_75t_L _10680_ 1.54}
  {_27094_} {INVx1_ASAP7_75t_L _10070_ 1.53}
  {_28157_} {FAx1_ASAP7_75t_L _11302_ 1.53}
  {_29842_} {INVx1_ASAP7_75t_L _13216_ 1.53}
  {_21467_} {AND2x4_ASAP7_75t_SL _04232_ 1.53}
  {_24400_} {INVx1_ASAP7_75t_L _07281_ 1.53}
  {_24401_} {INVx1_ASAP7_75t_L _07282_ 1.53}
  {rebuffer39} {INVx2_ASAP7_75t_L net39 1.53}
  {_29829_} {INVx2_ASAP7_75t_L _13202_ 1.52}
  {_26329_} {INVx1_ASAP7_75t_L _09223_ 1.52}
  {_25761_} {AO32x1_ASAP7_75t_L _08646_ 1.52}
  {u_combiner.class_sum_cy[5][1][0][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00891_ 1.51}
  {_24346_} {AO32x1_ASAP7_75t_L _07227_ 1.51}
  {_30043_} {FAx1_ASAP7_75t_L _13448_ 1.51}
  {_28122_} {INVx1_ASAP7_75t_L _11263_ 1.50}
  {_20797_} {INVx1_ASAP7_75t_L net828 1.50}
  {u_trees.decision_index[1][3]$_DFF_P_} {SDFHx2_ASAP7_75t_L _00018_ 1.50}
  {_32068_} {FAx1_ASAP7_75t_L _15764_ 1.50}
  {_29481_} {AO221x1_ASAP7_75t_L _12794_ 1.50}
  {_27079_} {INVx1_ASAP7_75t_L _10053_ 1.50}
  {_29325_} {INVx1_ASAP7_75t_L _12618_ 1.50}
  {_30334_} {INVx1_ASAP7_75t_L _13788_ 1.50}
  {rebuffer44} {BUFx3_ASAP7_75t_L net44 1.50}
  {_28564_} {INVx1_ASAP7_75t_L _11777_ 1.50}
  {u_format.active_pair[5][4]$_SDFF_PP0_} {SDFHx2_ASAP7_75t_L _00089_ 1.49}
  {_29355_} {INVx1_ASAP7_75t_L _12650_ 1.49}
  {_28182_} {FAx1_ASAP7_75t_L _11334_ 1.49}
  {_29346_} {INVx1_ASAP7_75t_L _12640_ 1.48}
  {_29334_} {INVx1_ASAP7_75t_L _12627_ 1.48}
  {_30266_} {FAx1_ASAP7_75t_L _13711_ 1.48}
  {_27109_} {INVx1_ASAP7_75t_L _10087_ 1.48}
  {_20875_} {AO21x1_ASAP7_75t_L _03606_ 1.47}
  {_29886_} {INVx1_ASAP7_75t_L _13266_ 1.47}
  {u_combiner.class_sum_cy[5][1][1][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00795_ 1.47}
  {u_combiner.class_sum_cx[4][1][0][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01287_ 1.47}
  {_30377_} {INVx1_ASAP7_75t_L _13837_ 1.47}
  {_21483_} {AND2x6_ASAP7_75t_L _04248_ 1.47}
  {_20864_} {AO32x1_ASAP7_75t_L _03595_ 1.46}
  {_26054_} {INVx2_ASAP7_75t_L _08939_ 1.46}
  {_21490_} {AND2x6_ASAP7_75t_L _04255_ 1.46}
  {_29376_} {INVx1_ASAP7_75t_L _12674_ 1.46}
  {_27564_} {INVx1_ASAP7_75t_L _10618_ 1.46}
  {_27065_} {INVx1_ASAP7_75t_L _10038_ 1.45}
  {_24397_} {INVx1_ASAP7_75t_L _07278_ 1.45}
  {u_combiner.class_sum_cy[4][1][1][10]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00806_ 1.45}
  {_24359_} {AO32x1_ASAP7_75t_L _07240_ 1.45}
  {_31008_} {FAx1_ASAP7_75t_L _14617_ 1.45}
  {_29347_} {INVx2_ASAP7_75t_L _12641_ 1.44}
  {u_combiner.class_sum_cx[1][1][0][6]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01318_ 1.44}
  {_28054_} {INVx1_ASAP7_75t_L _11187_ 1.44}
  {_29391_} {INVx1_ASAP7_75t_L _12691_ 1.44}
  {u_combiner.class_sum_cy[1][1][0][6]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00934_ 1.44}
  {output862} {BUFx2_ASAP7_75t_L llr_out[3] 1.44}
  {rebuffer62} {CKINVDCx20_ASAP7_75t_L net62 1.44}
  {_21558_} {AND2x6_ASAP7_75t_L _04323_ 1.44}
  {_26312_} {INVx1_ASAP7_75t_L _09205_ 1.44}
  {_26332_} {INVx1_ASAP7_75t_L _09226_ 1.44}
  {_21254_} {INVx2_ASAP7_75t_L _04013_ 1.43}
  {_29821_} {INVx1_ASAP7_75t_L _13194_ 1.43}
  {u_combiner.class_sum_cy[0][1][1][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00855_ 1.43}
  {_24793_} {INVx1_ASAP7_75t_L _07678_ 1.43}
  {_27082_} {INVx1_ASAP7_75t_L _10056_ 1.43}
  {_29066_} {AO221x2_ASAP7_75t_L _12329_ 1.43}
  {_29893_} {INVx1_ASAP7_75t_L _13274_ 1.43}
  {_28698_} {INVx1_ASAP7_75t_L _11919_ 1.43}
  {u_combiner.class_sum_cy[1][1][0][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00939_ 1.42}
  {_25796_} {INVx1_ASAP7_75t_L _08681_ 1.42}
  {_28076_} {INVx1_ASAP7_75t_L _11211_ 1.42}
  {_28084_} {INVx1_ASAP7_75t_L _11220_ 1.42}
  {_28236_} {FAx1_ASAP7_75t_SL _11398_ 1.42}
  {u_combiner.class_sum_cy[0][0][1][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00663_ 1.42}
  {u_combiner.class_sum_cy[1][1][0][8]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00936_ 1.42}
  {output863} {BUFx2_ASAP7_75t_L net1280 1.42}
  {_29813_} {INVx2_ASAP7_75t_L _13186_ 1.42}
  {_25569_} {INVx1_ASAP7_75t_L _08454_ 1.42}
  {_26427_} {INVx1_ASAP7_75t_L _09328_ 1.42}
  {u_combiner.slot_valid[2]$_DFF_P_} {SDFHx1_ASAP7_75t_L _03418_ 1.42}
  {_26357_} {INVx1_ASAP7_75t_L _09253_ 1.42}
  {_32196_} {FAx1_ASAP7_75t_L _15922_ 1.42}
  {_24342_} {AO32x1_ASAP7_75t_L _07223_ 1.42}
  {_26343_} {INVx1_ASAP7_75t_L _09238_ 1.41}
  {_28113_} {INVx1_ASAP7_75t_L _11253_ 1.41}
  {_27068_} {INVx1_ASAP7_75t_L _10041_ 1.41}
  {_27110_} {INVx1_ASAP7_75t_L _10088_ 1.41}
  {_22659_} {OR2x4_ASAP7_75t_L _05428_ 1.41}
  {_27740_} {INVx1_ASAP7_75t_L _10821_ 1.41}
  {_28648_} {INVx1_ASAP7_75t_L _11866_ 1.41}
  {u_combiner.class_sum_cx[1][1][1][8]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01224_ 1.41}
  {_29370_} {INVx1_ASAP7_75t_L _12667_ 1.41}
  {u_combiner.class_sum_cy[1][1][0][1]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00929_ 1.41}
  {u_combiner.class_sum_cy[0][1][0][7]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00947_ 1.40}
  {_28493_} {FAx1_ASAP7_75t_L _11697_ 1.40}
  {u_combiner.class_sum_cy[0][1][0][11]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00951_ 1.40}
  {_20889_} {AO21x1_ASAP7_75t_L _03620_ 1.40}
  {rebuffer731} {INVx1_ASAP7_75t_L net731 1.40}
  {u_combiner.class_sum_cy[1][0][1][9]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00649_ 1.40}
  {_26342_} {INVx1_ASAP7_75t_L _09237_ 1.39}
  {_30326_} {INVx1_ASAP7_75t_L _13779_ 1.39}
  {_27565_} {INVx1_ASAP7_75t_L _10619_ 1.39}
  {_24009_} {INVx1_ASAP7_75t_L _06890_ 1.39}
  {_26359_} {INVx1_ASAP7_75t_L _09255_ 1.39}
  {_29031_} {AO221x2_ASAP7_75t_L _12291_ 1.39}
  {_28676_} {INVx1_ASAP7_75t_L _11896_ 1.39}
  {_30287_} {FAx1_ASAP7_75t_SL _13738_ 1.39}
  {u_combiner.class_sum_cy[0][0][1][9]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00661_ 1.38}
  {_29997_} {FAx1_ASAP7_75t_SL _13394_ 1.38}
  {_24294_} {OAI22x1_ASAP7_75t_L _07175_ 1.38}
  {rebuffer79} {BUFx10_ASAP7_75t_L net79 1.38}
  {_24337_} {AO32x1_ASAP7_75t_L _07218_ 1.38}
  {u_combiner.class_sum_cy[1][1][0][9]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00937_ 1.38}
  {u_combiner.class_sum_cy[0][1][0][9]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00949_ 1.38}
  {u_combiner.class_sum_cx[0][1][1][10]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _01238_ 1.38}
  {_26385_} {INVx1_ASAP7_75t_L _09283_ 1.38}
  {_26439_} {INVx3_ASAP7_75t_L _09340_ 1.38}
  {_26690_} {AO221x1_ASAP7_75t_L _09621_ 1.38}
  {_27101_} {INVx1_ASAP7_75t_L _10078_ 1.38}
  {_29363_} {INVx1_ASAP7_75t_L _12659_ 1.38}
  {_25792_} {INVx1_ASAP7_75t_L _08677_ 1.37}
  {_27096_} {INVx1_ASAP7_75t_L _10072_ 1.37}
  {_25754_} {OAI22x1_ASAP7_75t_L _08639_ 1.37}
  {_26468_} {AO221x2_ASAP7_75t_L _09371_ 1.37}
  {_28605_} {INVx1_ASAP7_75t_L _11820_ 1.37}
  {_30327_} {INVx1_ASAP7_75t_L _13780_ 1.37}
  {_21281_} {INVx1_ASAP7_75t_L _04040_ 1.37}
  {_27081_} {INVx1_ASAP7_75t_L _10055_ 1.36}
  {u_trees.class_min[0][0][5]$_DFF_P_} {SDFHx1_ASAP7_75t_L _00513_ 1.36}
  {_28604_} {INVx1_ASAP7_75t_L _11819_ 1.36}
  {u_combiner.class_sum_cy[5][1][1][8]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00792_ 1.36}
  {_28741_} {INVx2_ASAP7_75t_L _11966_ 1.36}
  {_29390_} {INVx1_ASAP7_75t_L _12690_ 1.36}
  {_21494_} {AND2x6_ASAP7_75t_L _04259_ 1.36}
  {_27604_} {INVx1_ASAP7_75t_L _10664_ 1.36}
  {_29768_} {FAx1_ASAP7_75t_L _13132_ 1.35}
  {u_combiner.class_sum_cy[2][1][1][10]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00830_ 1.35}
  {_21479_} {AND2x6_ASAP7_75t_L _04244_ 1.35}
  {_28593_} {INVx1_ASAP7_75t_L _11807_ 1.35}
  {u_combiner.class_sum_cy[1][0][1][10]$_SDFF_PP1_} {SDFHx1_ASAP7_75t_L _00650_ 1.35}
  {_27071_} {INVx1_ASAP7_75t_L _10044_ 1.35}
  {_28927_} {FAx1_ASAP7_75t_SL _12174_ 1.35}
  {_29326_} {INVx1_ASAP7_75t_L _12619_ 1.35}
  {output867} {BUFx2_ASAP7_75t_L llr_out[6] 1.35}
  {_26052_} {INVx2_ASAP7_75t_L _08937_ 1.35}
}

set xtalk_hold_pins {
  {u_combiner.slot_index[1][2]$_DFF_P_/SI} {-5.05}
  {cfg_data[9]$_DFF_P_/SI} {-3.83}
  {u_subset_x.subset_index[0][1]$_DFF_P_/SI} {-3.38}
  {u_combiner.slot_valid[2]$_DFF_P_/SI} {-3.30}
  {u_trees.llr_difference[6][10]$_DFF_P_/SI} {-3.27}
  {stage_token[0]$_SDFF_PP0_/D} {-3.23}
  {u_metric.symbol_x[1][3]$_DFF_P_/D} {-3.05}
  {u_trees.llr_difference[4][9]$_DFF_P_/SI} {-3.01}
  {u_metric.symbol_x[3][3]$_DFF_P_/D} {-2.74}
  {u_round.decision[5]$_DFF_P_/SI} {-2.71}
  {u_metric.symbol_x[2][3]$_DFF_P_/D} {-2.49}
  {u_metric.symbol_y[0][0]$_DFF_P_/D} {-2.29}
  {u_combiner.class_sum_cy[2][1][0][0]$_SDFF_PP1_/SI} {-2.08}
  {u_metric.symbol_y[3][9]$_DFF_P_/D} {-1.91}
  {cfg_data[6]$_DFF_P_/D} {-1.78}
  {u_combiner.slot_index[0][1]$_DFF_P_/SI} {-1.76}
  {u_metric.symbol_x[1][2]$_DFF_P_/D} {-1.74}
  {u_combiner.class_sum_cx[7][1][1][10]$_SDFF_PP1_/SI} {-1.72}
  {u_combiner.slot_valid[0]$_DFF_P_/SI} {-1.68}
  {u_metric.symbol_x[0][3]$_DFF_P_/D} {-1.66}
  {u_metric.symbol_y[0][2]$_DFF_P_/D} {-1.65}
  {u_metric.symbol_x[1][1]$_DFF_P_/D} {-1.58}
  {u_metric.symbol_y[3][8]$_DFF_P_/D} {-1.57}
  {u_metric.symbol_x[3][2]$_DFF_P_/D} {-1.50}
  {u_metric.symbol_x[2][2]$_DFF_P_/D} {-1.36}
  {u_metric.symbol_y[3][2]$_DFF_P_/D} {-1.32}
  {u_trees.decision_index[1][0]$_DFF_P_/SI} {-1.30}
  {u_combiner.slot_index[2][2]$_DFF_P_/SI} {-1.24}
  {u_metric.symbol_y[0][4]$_DFF_P_/D} {-1.21}
  {u_metric.symbol_y[2][0]$_DFF_P_/D} {-1.12}
  {u_metric.symbol_y[0][5]$_DFF_P_/D} {-1.10}
  {u_metric.symbol_y[3][0]$_DFF_P_/D} {-1.06}
  {u_metric.symbol_y[0][8]$_DFF_P_/D} {-1.02}
  {u_metric.symbol_y[3][11]$_DFF_P_/D} {-1.00}
  {u_metric.symbol_y[1][2]$_DFF_P_/D} {-0.98}
  {u_metric.symbol_y[1][4]$_DFF_P_/D} {-0.94}
  {u_metric.symbol_y[2][8]$_DFF_P_/D} {-0.89}
  {u_metric.magnitude_xi[4][0]$_DFF_P_/SI} {-0.84}
  {u_metric.symbol_y[2][2]$_DFF_P_/D} {-0.84}
  {u_metric.symbol_x[3][10]$_DFF_P_/D} {-0.84}
  {u_metric.symbol_x[3][1]$_DFF_P_/D} {-0.82}
  {u_metric.symbol_x[2][10]$_DFF_P_/D} {-0.75}
  {u_metric.symbol_y[0][11]$_DFF_P_/D} {-0.72}
  {u_metric.symbol_y[2][11]$_DFF_P_/D} {-0.67}
  {u_combiner.slot_index[4][1]$_DFF_P_/SI} {-0.60}
  {u_metric.symbol_y[3][5]$_DFF_P_/D} {-0.59}
  {u_metric.symbol_x[0][2]$_DFF_P_/D} {-0.56}
  {u_metric.symbol_y[3][4]$_DFF_P_/D} {-0.47}
  {u_metric.symbol_x[2][1]$_DFF_P_/D} {-0.42}
  {u_metric.symbol_y[2][4]$_DFF_P_/D} {-0.42}
  {u_metric.symbol_x[3][5]$_DFF_P_/D} {-0.42}
  {u_metric.symbol_y[3][10]$_DFF_P_/D} {-0.38}
  {u_metric.symbol_x[1][5]$_DFF_P_/D} {-0.36}
  {u_metric.symbol_y[2][9]$_DFF_P_/D} {-0.34}
  {u_metric.symbol_y[0][10]$_DFF_P_/D} {-0.29}
  {u_metric.symbol_x[2][5]$_DFF_P_/D} {-0.23}
  {u_metric.symbol_y[2][5]$_DFF_P_/D} {-0.22}
  {u_metric.symbol_y[1][0]$_DFF_P_/D} {0.01}
  {u_combiner.class_sum_cy[0][0][0][4]$_SDFF_PP1_/SI} {0.09}
  {u_trees.decision_label[0]$_DFF_P_/SI} {0.13}
  {u_metric.symbol_y[0][9]$_DFF_P_/D} {0.21}
  {u_metric.symbol_x[0][1]$_DFF_P_/D} {0.22}
  {u_metric.symbol_y[2][10]$_DFF_P_/D} {0.22}
  {u_round.llr_value[5][0]$_DFF_P_/SI} {0.24}
  {u_trees.decision_label[4]$_DFF_P_/D} {0.25}
  {u_metric.symbol_x[0][5]$_DFF_P_/D} {0.33}
  {u_metric.symbol_y[1][9]$_DFF_P_/D} {0.42}
  {u_round.llr_value[0][2]$_DFF_P_/SI} {0.47}
  {cfg_data[3]$_DFF_P_/D} {0.59}
  {u_combiner.class_sum_cy[4][0][1][10]$_SDFF_PP1_/SI} {0.59}
  {u_metric.symbol_y[1][11]$_DFF_P_/D} {0.67}
  {cfg_data[0]$_DFF_P_/D} {0.72}
  {u_metric.symbol_y[1][8]$_DFF_P_/D} {0.75}
  {u_metric.symbol_x[0][10]$_DFF_P_/D} {0.80}
  {u_trees.decision_index[0][2]$_DFF_P_/SI} {0.81}
  {cfg_data[4]$_DFF_P_/D} {0.93}
  {in_reset$_DFF_P_/D} {0.94}
  {u_round.decision[4]$_DFF_P_/SI} {1.00}
  {u_metric.symbol_y[1][5]$_DFF_P_/D} {1.12}
  {u_combiner.class_sum_cy[0][0][1][10]$_SDFF_PP1_/SI} {1.21}
  {cfg_address[4]$_DFF_P_/D} {1.29}
  {cfg_address[1]$_DFF_P_/D} {1.34}
  {u_round.decision[2]$_DFF_P_/D} {1.44}
  {cfg_address[2]$_DFF_P_/D} {1.46}
  {cfg_data[7]$_DFF_P_/D} {1.46}
  {u_metric.symbol_y[1][10]$_DFF_P_/D} {1.47}
  {cfg_address[3]$_DFF_P_/D} {1.50}
  {u_round.llr_value[2][1]$_DFF_P_/SI} {1.51}
  {cfg_address[0]$_DFF_P_/D} {1.54}
  {cfg_data[9]$_DFF_P_/D} {1.58}
  {u_metric.symbol_x[3][4]$_DFF_P_/D} {1.58}
  {u_trees.class_min[1][1][8]$_DFF_P_/SI} {1.64}
  {u_metric.symbol_x[2][4]$_DFF_P_/D} {1.68}
  {cfg_data[8]$_DFF_P_/D} {1.76}
  {u_round.llr_value[5][4]$_DFF_P_/SI} {1.82}
  {u_trees.decision_label[5]$_DFF_P_/D} {1.86}
  {u_trees.x_half_min[1][1][0][3]$_DFF_P_/SI} {1.87}
  {u_metric.symbol_x[3][0]$_DFF_P_/D} {1.95}
  {u_format.alpha_y_word[8].shadow[6]$_SDFF_PP0_/SI} {2.09}
  {u_combiner.slot_valid[2]$_DFF_P_/D} {2.09}
  {u_trees.llr_difference[5][7]$_DFF_P_/SI} {2.17}
  {u_round.decision[1]$_DFF_P_/D} {2.22}
  {u_metric.symbol_x[1][10]$_DFF_P_/D} {2.35}
  {u_subset_x.subset_min[0][1]$_DFF_P_/SI} {2.38}
  {u_metric.symbol_x[2][0]$_DFF_P_/D} {2.39}
  {u_trees.decision_index[0][3]$_DFF_P_/SI} {2.44}
  {u_trees.llr_difference[2][5]$_DFF_P_/SI} {2.54}
  {u_round.decision[0]$_DFF_P_/D} {2.57}
  {u_format.alpha_y_word[13].shadow[7]$_SDFF_PP0_/SI} {2.58}
  {u_metric.symbol_x[1][4]$_DFF_P_/D} {2.63}
  {u_round.llr_value[1][3]$_DFF_P_/SI} {2.64}
  {u_combiner.class_sum_cy[4][0][1][1]$_SDFF_PP1_/SI} {2.66}
  {u_combiner.slot_index[7][1]$_DFF_P_/SI} {2.69}
  {cfg_data[5]$_DFF_P_/D} {2.73}
  {u_combiner.class_sum_cy[5][0][1][10]$_SDFF_PP1_/SI} {2.76}
  {u_format.alpha_y_word[9].shadow[6]$_SDFF_PP0_/SI} {2.79}
  {u_combiner.slot_valid[4]$_DFF_P_/SI} {2.86}
  {u_trees.llr_difference[1][1]$_DFF_P_/SI} {2.88}
  {cfg_write$_SDFF_PP0_/D} {2.91}
  {u_format.alpha_y_word[13].shadow[0]$_SDFF_PP0_/SI} {3.12}
  {u_metric.symbol_y[3][7]$_DFF_P_/D} {3.17}
  {u_trees.x_half_min[1][0][1][11]$_DFF_P_/SI} {3.17}
  {u_format.alpha_y_word[11].shadow[3]$_SDFF_PP0_/SI} {3.20}
  {u_format.alpha_x_word[13].shadow[9]$_SDFF_PP0_/SI} {3.21}
  {u_format.alpha_x_word[5].shadow[8]$_SDFF_PP0_/SI} {3.39}
  {u_format.alpha_y_word[11].shadow[2]$_SDFF_PP0_/SI} {3.39}
  {u_format.alpha_x_word[4].shadow[5]$_SDFF_PP0_/SI} {3.41}
  {u_format.alpha_y_word[6].shadow[2]$_SDFF_PP0_/SI} {3.52}
  {u_format.alpha_x_word[14].shadow[7]$_SDFF_PP0_/SI} {3.56}
  {u_metric.symbol_y[3][6]$_DFF_P_/D} {3.57}
  {u_trees.llr_difference[4][6]$_DFF_P_/SI} {3.59}
  {u_format.alpha_x_word[11].shadow[9]$_SDFF_PP0_/SI} {3.64}
  {u_format.alpha_x_word[7].shadow[7]$_SDFF_PP0_/SI} {3.65}
  {u_format.alpha_x_word[4].shadow[2]$_SDFF_PP0_/SI} {3.66}
  {u_format.alpha_y_word[12].shadow[5]$_SDFF_PP0_/SI} {3.66}
  {u_format.pair_word[7].shadow[1]$_SDFF_PP0_/SI} {3.75}
  {u_format.alpha_x_word[9].shadow[4]$_SDFF_PP0_/SI} {3.75}
  {u_format.alpha_x_word[12].shadow[5]$_SDFF_PP0_/SI} {3.76}
  {u_trees.llr_difference[6][3]$_DFF_P_/SI} {3.78}
  {u_combiner.class_sum_cy[4][0][0][5]$_SDFF_PP1_/SI} {3.79}
  {u_metric.symbol_x[0][4]$_DFF_P_/D} {3.82}
  {u_format.alpha_y_word[7].shadow[3]$_SDFF_PP0_/SI} {3.83}
  {u_format.alpha_x_word[6].shadow[9]$_SDFF_PP0_/SI} {3.86}
  {u_format.alpha_y_word[12].shadow[4]$_SDFF_PP0_/SI} {3.87}
  {u_format.alpha_x_word[7].shadow[5]$_SDFF_PP0_/SI} {3.88}
  {u_round.decision[3]$_DFF_P_/D} {3.89}
  {u_trees.llr_difference[0][6]$_DFF_P_/SI} {3.93}
  {u_format.alpha_y_word[10].shadow[0]$_SDFF_PP0_/SI} {3.94}
  {u_format.alpha_x_word[2].shadow[7]$_SDFF_PP0_/SI} {3.98}
  {u_format.alpha_y_word[4].shadow[5]$_SDFF_PP0_/SI} {3.98}
  {u_trees.llr_difference[4][2]$_DFF_P_/SI} {3.98}
  {u_combiner.class_sum_cy[5][1][0][1]$_SDFF_PP1_/SI} {3.99}
  {u_metric.metric_y[0][2]$_DFF_P_/SI} {3.99}
  {u_trees.y_half_min[0][0][1][8]$_DFF_P_/SI} {3.99}
}
