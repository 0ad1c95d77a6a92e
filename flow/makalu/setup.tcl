source [file dirname [info script]]/../lib/settings.tcl

# DESIGN
set design makalu
set build_dir [setting BUILD_DIR build/makalu]
set threads [setting FLOW_THREADS 4]
file mkdir $build_dir

# VIEWS
# Sign-off reads the platform's views of the kit, so the flow reads the same
# ones, except for the SRAMs: the platform's copies give every read data pin a
# max_capacitance of 6.4e-14 pF (farads written as picofarads), which stops
# repair, so the kit's own SRAM views are read.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_views $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lefs [list $platform/lef/sg13g2_stdcell.lef $platform/lef/sg13g2_io.lef $platform/lef/bondpad_70x70.lef]
set macro_cells {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist}
set macro_lefs {}
foreach cell $macro_cells {
  lappend macro_lefs [find_view [list $sram_views/lef] $cell.lef]
}

# CORNERS
set corners {slow fast}
set corner_names {slow slow_1p08V_125C fast fast_1p32V_m40C typ typ_1p20V_25C}
set io_corner_names {slow slow_1p08V_3p0V_125C fast fast_1p32V_3p6V_m40C typ typ_1p2V_3p3V_25C}
set sram_corner_names {slow slow_1p08V_125C fast fast_1p32V_m55C typ typ_1p20V_25C}
proc corner_libs {corner} {
  global platform sram_views macro_cells corner_names io_corner_names sram_corner_names
  set libs [list \
    $platform/lib/sg13g2_stdcell_[dict get $corner_names $corner].lib \
    $platform/lib/sg13g2_io_[dict get $io_corner_names $corner].lib]
  foreach cell $macro_cells {
    lappend libs [find_view [list $sram_views/lib] ${cell}_[dict get $sram_corner_names $corner].lib]
  }
  return $libs
}

# CELLS
set site CoreSite
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
# Pads stay out of the logic, clock gates come only from the RTL's clock_gate
# wrapper, and scan flops and lockup latches only from the scan steps.
set dont_use {sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_70x70 sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdf* sg13g2_dllr* sg13g2_dlh* sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*}

# LAYERS
set signal_layers Metal1-Metal5

# FLOORPLAN
set core_edge [setting CORE_EDGE 1744]
set target_utilization 52.0
set keepout_edge 250.0
set macro_halo 40.0
# Rows for the SRAM inputs' antenna diodes reach into the halo on each pin
# edge and stop this far from the macro (make_pin_rows). The kit's NW.b1
# wants 1.8 um of PWell between the macro's NWell, which reaches 0.225 um
# past its pin edge, and a row cell's NWell, 0.24 um past the cell.
set pin_row_gap 3.0
set pin_band_rows 3
