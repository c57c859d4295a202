# Top sign-off of the clock ECO
include = ["signoff/keila_fec.limits.toml", "signoff/keila_fec.common.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/keila_fec/synth/synth.v"
def = "build/keila_fec/eco/final.def"
gds = "build/keila_fec/eco/final.gds"

[frozen]
start = "build/keila_fec/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "placement", "clock_tree"]
reason = "the clock ECO swaps clock buffers of the routed top for inverters and the matched delays for balanced hold buffers, adds a hold buffer to channel 1's clock after its join to keep its latency, and adds three hold cells, on two scan inputs and on a reset synchronizer's reset; it puts the twelve clk_half leg registers behind a delay chain, removes the hold buffers after their half_enable outputs and adds a hold cell to each half leg request synchronizer; the cells listed are those it swaps, adds or removes, and the registers whose clock it moves"
# Cells that the ECO swaps or adds, written by eco/frozen_except.py
except = [
  "clkbuf_0__017964_",
  "clkbuf_0__017965_",
  "clkbuf_0__017966_",
  "clkbuf_0__017967_",
  "clkbuf_0__017972_",
  "clkbuf_0__019752_",
  "clkbuf_0__019754_",
  "clkbuf_0__019756_",
  "clkbuf_10_0_0__017971_",
  "clkbuf_10_0_0__017973_",
  "clkbuf_10_0__f__017967_",
  "clkbuf_10_0__f__017972_",
  "clkbuf_10_1_0__017973_",
  "clkbuf_10_1__f__017967_",
  "clkbuf_10_2_0__017964_",
  "clkbuf_10_2__f__017967_",
  "clkbuf_10_3__f__017967_",
  "clkbuf_10_7_0__017967_",
  "clkbuf_11_0_0__017964_",
  "clkbuf_11_10__f__017964_",
  "clkbuf_11_11__f__017964_",
  "clkbuf_11_12__f__017964_",
  "clkbuf_11_13__f__017964_",
  "clkbuf_11_14__f__017964_",
  "clkbuf_11_15__f__017964_",
  "clkbuf_11_16__f__017964_",
  "clkbuf_11_1__f__017964_",
  "clkbuf_11_1__f__017967_",
  "clkbuf_11_2__f__017964_",
  "clkbuf_11_3__f__017964_",
  "clkbuf_11_4__f__017964_",
  "clkbuf_11_5__f__017964_",
  "clkbuf_11_6__f__017964_",
  "clkbuf_11_7__f__017964_",
  "clkbuf_11_8__f__017964_",
  "clkbuf_11_9__f__017964_",
  "clkbuf_13_0_0__017970_",
  "clkbuf_13_0__f__017964_",
  "clkbuf_14_0__f__017970_",
  "clkbuf_1_0_0__017970_",
  "clkbuf_1_0_0__017973_",
  "clkbuf_2_0_0__017972_",
  "clkbuf_2_0_0__019756_",
  "clkbuf_2_1_0__017965_",
  "clkbuf_3_0_0__017964_",
  "clkbuf_3_0_0__017966_",
  "clkbuf_3_0_0__017971_",
  "clkbuf_3_0_0__019752_",
  "clkbuf_3_0_0__019754_",
  "clkbuf_3_0_0__019756_",
  "clkbuf_3_1_0__017966_",
  "clkbuf_4_0_0__017964_",
  "clkbuf_4_0_0__017966_",
  "clkbuf_4_0_0__017970_",
  "clkbuf_4_0_0__019754_",
  "clkbuf_4_1_0__017965_",
  "clkbuf_4_1_0__019754_",
  "clkbuf_4_1__f__017964_",
  "clkbuf_4_2_0__017964_",
  "clkbuf_4_2_0__017965_",
  "clkbuf_4_3_0__017965_",
  "clkbuf_5_0_0__017965_",
  "clkbuf_5_0_0__017966_",
  "clkbuf_5_0_0__017967_",
  "clkbuf_5_0__f__019752_",
  "clkbuf_5_0__f__019754_",
  "clkbuf_5_0__f__019756_",
  "clkbuf_5_1_0__017966_",
  "clkbuf_5_1_0__017967_",
  "clkbuf_5_1__f__017965_",
  "clkbuf_5_1__f__019752_",
  "clkbuf_5_1__f__019754_",
  "clkbuf_5_1__f__019756_",
  "clkbuf_5_2_0__017964_",
  "clkbuf_5_2__f__017965_",
  "clkbuf_5_3_0__017964_",
  "clkbuf_5_3__f__017965_",
  "clkbuf_6_0_0__017966_",
  "clkbuf_6_0_0__017972_",
  "clkbuf_6_0_0__017973_",
  "clkbuf_6_1_0__017964_",
  "clkbuf_6_1__f__017966_",
  "clkbuf_6_2_0__017967_",
  "clkbuf_6_3_0__017964_",
  "clkbuf_7_10__f__017965_",
  "clkbuf_7_11__f__017965_",
  "clkbuf_7_12__f__017965_",
  "clkbuf_7_13__f__017965_",
  "clkbuf_7_14__f__017965_",
  "clkbuf_7_15__f__017965_",
  "clkbuf_7_16__f__017965_",
  "clkbuf_7_17__f__017965_",
  "clkbuf_7_18__f__017965_",
  "clkbuf_7_19__f__017965_",
  "clkbuf_7_1_0__017964_",
  "clkbuf_7_1_0__017966_",
  "clkbuf_7_1__f__017965_",
  "clkbuf_7_2_0__017964_",
  "clkbuf_7_2__f__017965_",
  "clkbuf_7_3_0__017964_",
  "clkbuf_7_3_0__017967_",
  "clkbuf_7_3__f__017965_",
  "clkbuf_7_4__f__017965_",
  "clkbuf_7_5__f__017965_",
  "clkbuf_7_6__f__017965_",
  "clkbuf_7_7__f__017965_",
  "clkbuf_7_8__f__017965_",
  "clkbuf_7_9__f__017965_",
  "clkbuf_8_0_0__017964_",
  "clkbuf_8_0_0__017965_",
  "clkbuf_8_0_0__017966_",
  "clkbuf_8_0_0__017970_",
  "clkbuf_8_0__f__017967_",
  "clkbuf_8_1_0__017964_",
  "clkbuf_8_2_0__017967_",
  "clkbuf_8_2__f__017966_",
  "clkbuf_8_3__f__017966_",
  "clkbuf_8_4_0__017964_",
  "clkbuf_8_4__f__017966_",
  "clkbuf_8_5__f__017966_",
  "clkbuf_8_6__f__017966_",
  "clkbuf_8_7__f__017966_",
  "clkbuf_9_0_0__017972_",
  "clkbuf_9_0__f__017965_",
  "clkbuf_9_0__f__017966_",
  "clkbuf_9_1__f__017966_",
  "clkbuf_9_2_0__017967_",
  "clkbuf_9_3_0__017967_",
  "clkbuf_9_3__f__017966_",
  "clkbuf_9_4__f__017966_",
  "clkbuf_9_4__f__017967_",
  "clkbuf_9_5__f__017967_",
  "clkbuf_9_6__f__017967_",
  "clkbuf_9_7_0__017967_",
  "clkbuf_leaf_0__017964_",
  "clkbuf_leaf_0__017965_",
  "clkbuf_leaf_0__017966_",
  "clkbuf_leaf_0__017967_",
  "clkbuf_leaf_0__017970_",
  "clkbuf_leaf_0__017971_",
  "clkbuf_leaf_0__017972_",
  "clkbuf_leaf_0__017973_",
  "clkbuf_leaf_0__019752_",
  "clkbuf_leaf_10__017964_",
  "clkbuf_leaf_10__017965_",
  "clkbuf_leaf_10__017966_",
  "clkbuf_leaf_10__017967_",
  "clkbuf_leaf_11__017964_",
  "clkbuf_leaf_11__017965_",
  "clkbuf_leaf_11__017966_",
  "clkbuf_leaf_11__017967_",
  "clkbuf_leaf_12__017964_",
  "clkbuf_leaf_12__017965_",
  "clkbuf_leaf_12__017966_",
  "clkbuf_leaf_12__017967_",
  "clkbuf_leaf_13__017964_",
  "clkbuf_leaf_13__017965_",
  "clkbuf_leaf_13__017966_",
  "clkbuf_leaf_13__017967_",
  "clkbuf_leaf_14__017964_",
  "clkbuf_leaf_14__017965_",
  "clkbuf_leaf_14__017966_",
  "clkbuf_leaf_14__017967_",
  "clkbuf_leaf_15__017964_",
  "clkbuf_leaf_15__017965_",
  "clkbuf_leaf_15__017966_",
  "clkbuf_leaf_15__017967_",
  "clkbuf_leaf_16__017964_",
  "clkbuf_leaf_16__017965_",
  "clkbuf_leaf_16__017966_",
  "clkbuf_leaf_16__017967_",
  "clkbuf_leaf_17__017964_",
  "clkbuf_leaf_17__017965_",
  "clkbuf_leaf_17__017966_",
  "clkbuf_leaf_17__017967_",
  "clkbuf_leaf_18__017964_",
  "clkbuf_leaf_18__017965_",
  "clkbuf_leaf_18__017966_",
  "clkbuf_leaf_18__017967_",
  "clkbuf_leaf_19__017964_",
  "clkbuf_leaf_19__017965_",
  "clkbuf_leaf_19__017966_",
  "clkbuf_leaf_1__017964_",
  "clkbuf_leaf_1__017966_",
  "clkbuf_leaf_1__017970_",
  "clkbuf_leaf_1__017971_",
  "clkbuf_leaf_1__017972_",
  "clkbuf_leaf_1__017973_",
  "clkbuf_leaf_1__019752_",
  "clkbuf_leaf_20__017964_",
  "clkbuf_leaf_20__017965_",
  "clkbuf_leaf_20__017966_",
  "clkbuf_leaf_21__017964_",
  "clkbuf_leaf_21__017965_",
  "clkbuf_leaf_21__017966_",
  "clkbuf_leaf_22__017964_",
  "clkbuf_leaf_22__017965_",
  "clkbuf_leaf_22__017966_",
  "clkbuf_leaf_22__017967_",
  "clkbuf_leaf_23__017964_",
  "clkbuf_leaf_23__017965_",
  "clkbuf_leaf_23__017966_",
  "clkbuf_leaf_23__017967_",
  "clkbuf_leaf_24__017964_",
  "clkbuf_leaf_24__017965_",
  "clkbuf_leaf_24__017966_",
  "clkbuf_leaf_24__017967_",
  "clkbuf_leaf_25__017964_",
  "clkbuf_leaf_25__017965_",
  "clkbuf_leaf_25__017966_",
  "clkbuf_leaf_25__017967_",
  "clkbuf_leaf_26__017964_",
  "clkbuf_leaf_26__017965_",
  "clkbuf_leaf_26__017967_",
  "clkbuf_leaf_27__017964_",
  "clkbuf_leaf_27__017965_",
  "clkbuf_leaf_27__017966_",
  "clkbuf_leaf_27__017967_",
  "clkbuf_leaf_28__017964_",
  "clkbuf_leaf_28__017965_",
  "clkbuf_leaf_29__017964_",
  "clkbuf_leaf_29__017965_",
  "clkbuf_leaf_29__017966_",
  "clkbuf_leaf_2__017964_",
  "clkbuf_leaf_2__017966_",
  "clkbuf_leaf_2__017970_",
  "clkbuf_leaf_2__017971_",
  "clkbuf_leaf_2__017973_",
  "clkbuf_leaf_2__019752_",
  "clkbuf_leaf_30__017965_",
  "clkbuf_leaf_31__017965_",
  "clkbuf_leaf_3__017964_",
  "clkbuf_leaf_3__017966_",
  "clkbuf_leaf_3__017970_",
  "clkbuf_leaf_3__017971_",
  "clkbuf_leaf_3__017973_",
  "clkbuf_leaf_4__017966_",
  "clkbuf_leaf_4__017971_",
  "clkbuf_leaf_4__017973_",
  "clkbuf_leaf_5__017966_",
  "clkbuf_leaf_6__017966_",
  "clkbuf_leaf_7__017966_",
  "clkbuf_leaf_7__017967_",
  "clkbuf_leaf_8__017964_",
  "clkbuf_leaf_8__017966_",
  "clkbuf_leaf_8__017967_",
  "clkbuf_leaf_9__017964_",
  "clkbuf_leaf_9__017965_",
  "clkbuf_leaf_9__017966_",
  "clkbuf_leaf_9__017967_",
  "eco_clock_delay_181972",
  "eco_half_delay_081982",
  "eco_half_delay_181981",
  "eco_half_delay_281980",
  "eco_half_delay_381979",
  "eco_half_delay_481978",
  "eco_half_delay_581977",
  "eco_half_delay_681976",
  "hold51119",
  "hold51120",
  "hold51121",
  "hold51122",
  "hold51123",
  "hold51124",
  "hold51125",
  "hold51126",
  "hold51189",
  "hold51190",
  "hold51191",
  "hold51192",
  "hold51193",
  "hold51194",
  "hold51195",
  "hold51196",
  "hold51197",
  "hold51198",
  "hold51199",
  "hold51200",
  "hold51201",
  "hold51202",
  "hold51203",
  "hold51204",
  "hold51966",
  "hold51967",
  "hold51968",
  "hold51969",
  "hold51970",
  "hold51971",
  "hold51972",
  "hold51973",
  "hold55667",
  "hold55668",
  "hold55669",
  "hold55670",
  "hold55671",
  "u_clock_gen.g_channel[0].u_leg_delay.g_stage[0].u_buf",
  "u_clock_gen.g_channel[0].u_switch.half_enable$_DFF_P_",
  "u_clock_gen.g_channel[0].u_switch.u_half_request.first$_DFF_P_",
  "u_clock_gen.g_channel[0].u_switch.u_half_request.q$_DFF_P_",
  "u_clock_gen.g_channel[1].u_leg_delay.g_stage[0].u_buf",
  "u_clock_gen.g_channel[1].u_switch.half_enable$_DFF_P_",
  "u_clock_gen.g_channel[1].u_switch.u_half_request.first$_DFF_P_",
  "u_clock_gen.g_channel[1].u_switch.u_half_request.q$_DFF_P_",
  "u_clock_gen.g_channel[2].u_leg_delay.g_stage[0].u_buf",
  "u_clock_gen.g_channel[2].u_switch.half_enable$_DFF_P_",
  "u_clock_gen.g_channel[2].u_switch.u_half_request.first$_DFF_P_",
  "u_clock_gen.g_channel[2].u_switch.u_half_request.q$_DFF_P_",
  "u_clock_gen.g_channel[3].u_leg_delay.g_stage[0].u_buf",
  "u_clock_gen.g_channel[3].u_switch.half_enable$_DFF_P_",
  "u_clock_gen.g_channel[3].u_switch.u_half_request.first$_DFF_P_",
  "u_clock_gen.g_channel[3].u_switch.u_half_request.q$_DFF_P_",
]
# End of the list
