source $::env(ORFS_VARS)
set build $::env(FLOW_BUILD)
source $::env(PLATFORM_TCL)

# both corners, cells ahead of macros so that the session's units are ps and fF
define_corners slow fast
foreach lib [concat $::env(WC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(BC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner fast $lib
}

proc scan_twin {master_name} {
  if {![regsub {^DFFHQN(x[0-9]+)_} $master_name {SDFH\1_} twin]} {
    return ""
  }
  return $twin
}

proc open_stage {stage} {
  global build
  read_db $build/$stage.odb
  read_sdc flow/func.sdc
  # scan_en is left free in the flow, so that repair also sees the shift paths and buffers the port
  unset_case_analysis [get_ports scan_en]
  source $::env(SET_RC_TCL)
  set_dont_use $::env(DONT_USE_CELLS)
  # synthesis must not pick scan flops, but the repair stages may size the ones that the scan stage swapped in
  unset_dont_use [get_lib_cells SDFH*]
}
