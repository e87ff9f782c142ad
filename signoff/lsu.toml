include = "signoff/lsu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/lsu/synth/lsu.v"
odb = "build/lsu/final/lsu.odb"
gds = "build/lsu/final/lsu.gds"

# the seven-metal views that scripts/make_platform.py derives from the kit
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef",
       "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

[[mode]]
name = "func"
sdc = ["flow/func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and the 12 chains stitched after placement; the RTL ties scan_out low"

# budgets that the specification chooses for ports the requirements leave open
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.610]

[[timing.port]]
name = "axil_phase"
modes = ["func"]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "axil_*"
modes = ["func"]
output_ns = [0.0, 1.111]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.555]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.555]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# power and drop at the specification's corner (SS, 0.63 V), not the typical one
[power]
corner = "SS"

# the project's own checks, each failing on a damaged copy
[[fault]]
name = "four_state_credit_reset"
build = "python3 tests/faults/four_state_credit_reset.py rtl/lsu_l2_req.v"
command = "make four-state"
says = "FOUR-STATE FAIL"

[[fault]]
name = "scan_swapped_si"
build = "openroad -exit -no_init -no_splash tests/faults/scan_database_swap.tcl"
command = "make check-scan"
says = "scan: FAIL the chains miss"
needs = ["build/lsu/final/lsu.odb"]

[[fault]]
name = "gds_m8_shape"
build = "python3 tests/faults/add_m8_shape.py build/lsu/final/lsu.gds"
command = "make check-gds"
says = "shapes on removed layers"
needs = ["build/lsu/final/lsu.gds"]

[[fault]]
name = "m7_straps_over_share"
build = "openroad -exit -no_init -no_splash tests/faults/widen_straps.tcl"
command = "make check-straps"
says = "FAIL, M7 straps take"
needs = ["build/lsu/final/lsu.odb"]

[[fault]]
name = "slvt_over_share"
build = "openroad -exit -no_init -no_splash tests/faults/slvt_swap.tcl"
command = "make check-slvt"
says = "check_slvt: FAIL"
needs = ["build/lsu/final/lsu.odb"]

[[fault]]
name = "square_outline"
build = "openroad -exit -no_init -no_splash tests/faults/square_outline.tcl"
command = "make check-outline"
says = "check_outline: FAIL, outline"
needs = ["build/lsu/floorplan/grid.odb"]

[[fault]]
name = "abutted_data_macros"
build = "openroad -exit -no_init -no_splash tests/faults/abut_macros.tcl"
command = "make floorplan-check"
says = "stand 0.000 um apart"
needs = ["build/lsu/place/global.odb"]

# ports that the interface fixes but this design leaves unused or constant
[[allow]]
what = "unread_input"
names = ["axil_araddr[0]", "axil_araddr[1]", "axil_awaddr[0]", "axil_awaddr[1]"]
reason = "every register is a 32-bit word, so the byte address within a word is not decoded"

[[allow]]
what = "unread_input"
names = ["iss_ld0_pc[0]", "iss_ld0_pc[1]", "iss_ld0_pc[14]", "iss_ld0_pc[15]", "iss_ld0_pc[16]", "iss_ld0_pc[17]", "iss_ld0_pc[18]", "iss_ld0_pc[19]", "iss_ld0_pc[20]", "iss_ld0_pc[21]", "iss_ld0_pc[22]", "iss_ld0_pc[23]", "iss_ld0_pc[24]", "iss_ld0_pc[25]", "iss_ld0_pc[26]", "iss_ld0_pc[27]", "iss_ld0_pc[28]", "iss_ld0_pc[29]", "iss_ld0_pc[30]", "iss_ld0_pc[31]", "iss_ld0_pc[32]", "iss_ld0_pc[33]", "iss_ld0_pc[34]", "iss_ld0_pc[35]", "iss_ld0_pc[36]", "iss_ld0_pc[37]", "iss_ld0_pc[38]", "iss_ld0_pc[39]", "iss_ld0_pc[40]", "iss_ld0_pc[41]", "iss_ld0_pc[42]", "iss_ld0_pc[43]", "iss_ld0_pc[44]", "iss_ld0_pc[45]", "iss_ld0_pc[46]", "iss_ld0_pc[47]", "iss_ld0_pc[48]", "iss_ld0_pc[49]", "iss_ld0_pc[50]", "iss_ld0_pc[51]", "iss_ld0_pc[52]", "iss_ld0_pc[53]", "iss_ld0_pc[54]", "iss_ld0_pc[55]", "iss_ld0_pc[56]", "iss_ld0_pc[57]", "iss_ld0_pc[58]", "iss_ld0_pc[59]", "iss_ld0_pc[60]", "iss_ld0_pc[61]", "iss_ld0_pc[62]", "iss_ld0_pc[63]",
         "iss_ld1_pc[0]", "iss_ld1_pc[1]", "iss_ld1_pc[14]", "iss_ld1_pc[15]", "iss_ld1_pc[16]", "iss_ld1_pc[17]", "iss_ld1_pc[18]", "iss_ld1_pc[19]", "iss_ld1_pc[20]", "iss_ld1_pc[21]", "iss_ld1_pc[22]", "iss_ld1_pc[23]", "iss_ld1_pc[24]", "iss_ld1_pc[25]", "iss_ld1_pc[26]", "iss_ld1_pc[27]", "iss_ld1_pc[28]", "iss_ld1_pc[29]", "iss_ld1_pc[30]", "iss_ld1_pc[31]", "iss_ld1_pc[32]", "iss_ld1_pc[33]", "iss_ld1_pc[34]", "iss_ld1_pc[35]", "iss_ld1_pc[36]", "iss_ld1_pc[37]", "iss_ld1_pc[38]", "iss_ld1_pc[39]", "iss_ld1_pc[40]", "iss_ld1_pc[41]", "iss_ld1_pc[42]", "iss_ld1_pc[43]", "iss_ld1_pc[44]", "iss_ld1_pc[45]", "iss_ld1_pc[46]", "iss_ld1_pc[47]", "iss_ld1_pc[48]", "iss_ld1_pc[49]", "iss_ld1_pc[50]", "iss_ld1_pc[51]", "iss_ld1_pc[52]", "iss_ld1_pc[53]", "iss_ld1_pc[54]", "iss_ld1_pc[55]", "iss_ld1_pc[56]", "iss_ld1_pc[57]", "iss_ld1_pc[58]", "iss_ld1_pc[59]", "iss_ld1_pc[60]", "iss_ld1_pc[61]", "iss_ld1_pc[62]", "iss_ld1_pc[63]"]
reason = "the predictor is indexed by PC bits 13 to 2 of a load, 4,096 counters"

[[allow]]
what = "unread_input"
names = ["iss_sta_pc"]
reason = "training uses the PC of the violating load, so the store's PC is not needed"

[[allow]]
what = "constant_output"
names = ["rob_sq_free[2]", "rob_sq_free[3]", "rob_sq_free[5]"]
reason = "at most two credits return in a cycle and the grant after reset is 16, so these bits stay low at SQ_DEPTH 16"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "the registers answer OKAY or SLVERR only"

# committed hand-off views, written by flow/views.tcl (make views, then make views-update)
[[rebuilt]]
committed = "views/lsu.lef"
built = "build/lsu/views/lsu.lef"

[[rebuilt]]
committed = "views/lsu_*.lib"
built = "build/lsu/views/lsu_*.lib"

[[rebuilt]]
committed = "views/lsu_func.sdc"
built = "build/lsu/views/lsu_func.sdc"

[[rebuilt]]
committed = "views/lsu_shift.sdc"
built = "build/lsu/views/lsu_shift.sdc"

# the checks of the views, each failing on a damaged copy
[[fault]]
name = "lef_pin_layer"
build = "python3 tests/faults/lef_pin_layer.py views/lsu.lef"
command = "make check-lef"
says = "check_lef: FAIL"
needs = ["build/lsu/final/lsu.def"]

[[fault]]
name = "model_clock_to_output"
build = "python3 tests/faults/model_clock_to_output.py views/lsu_ss.lib"
command = "make compare-views COMPARE_CORNERS=ss"
says = "compare_views: FAIL"
needs = ["build/lsu/final/lsu.odb", "build/lsu/final/lsu.spef"]
