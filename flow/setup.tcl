set layout_dir $::env(LAYOUT_DIR)
set platform_dir $::env(PLATFORM_DIR)
set sram_dir $::env(SRAM_DIR)

set_thread_count $::env(LAYOUT_THREADS)

# VIEWS
# Both SRAMs come from the kit. The platform's copy of the 64x64 Liberty gives its outputs a
# capacitance limit a thousand times too small, which no buffer meets.
set tech_lef $platform_dir/lef/sg13g2_tech.lef
set lef_files [list \
  $platform_dir/lef/sg13g2_stdcell.lef \
  $platform_dir/lef/sg13g2_io.lef \
  $platform_dir/lef/bondpad_70x70.lef \
  $sram_dir/lef/RM_IHPSG13_1P_64x64_c2_bm_bist.lef \
  $sram_dir/lef/RM_IHPSG13_1P_1024x64_c2_bm_bist.lef]

set corner_libs(slow) [list \
  $platform_dir/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $platform_dir/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_slow_1p08V_125C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_slow_1p08V_125C.lib]
set corner_libs(fast) [list \
  $platform_dir/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $platform_dir/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_fast_1p32V_m55C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_fast_1p32V_m55C.lib]
set corner_libs(typ) [list \
  $platform_dir/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $platform_dir/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
  $sram_dir/lib/RM_IHPSG13_1P_1024x64_c2_bm_bist_typ_1p20V_25C.lib]

# A report may load one corner alone, as sign-off times them.
set corners [expr {[info exists ::env(LAYOUT_CORNERS)] ? $::env(LAYOUT_CORNERS) : {slow fast}}]
define_corners {*}$corners
foreach corner $corners {
  foreach lib $corner_libs($corner) {
    read_liberty -corner $corner $lib
  }
}

# CELL NAMES
set line_macro RM_IHPSG13_1P_1024x64_c2_bm_bist
set coef_macro RM_IHPSG13_1P_64x64_c2_bm_bist
set scan_flop_of {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
}
set lockup_latch sg13g2_dllrq_1
set hold_cells {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set io_fill_cells {sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200}

# Pads are no buffers, and decap cells break Metal1 spacing next to some cells.
set dont_use_cells {
  sg13g2_IOPad* sg13g2_Filler* sg13g2_Corner bondpad_70x70
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold
  sg13g2_dfrbp_2 sg13g2_sdfbbp_1
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_decap_* sg13g2_fill_* sg13g2_antennanp
}

# PADS
proc pad_of {block port} {
  foreach iterm [[[$block findBTerm $port] getNet] getITerms] {
    if {[string match sg13g2_IOPad* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "port $port has no pad"
}

proc pad_net {block port pin} {
  return [[[pad_of $block $port] findITerm $pin] getNet]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# Nets that get buffer trees of their own: many loads and no clock pin among them, and test_mode.
proc is_tree_net {net} {
  if {[$net getSigType] ne "SIGNAL"} {
    return 0
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[$iterm getMTerm] getName] in {CLK A_CLK A_BIST_CLK GATE_N}} {
        return 0
      }
      incr loads
    }
  }
  if {$loads > $::env(TREE_FANOUT)} {
    return 1
  }
  set driver [$net getFirstOutput]
  return [expr {$driver ne "NULL" && [[$driver getInst] getName] eq "u_pad_test_mode"}]
}

proc load_design {odb} {
  read_db $odb
  set_dont_use $::dont_use_cells
  source $::platform_dir/setRC.tcl
  set_extraction_rules_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
}

# The functional constraints are read as a mode of their own, so that scan mode can join them.
proc read_constraints {sdc} {
  set ::clock_tree_built [expr {[info exists ::clock_tree_built] ? $::clock_tree_built : 0}]
  read_sdc -mode func $sdc
}

# SCAN MODE
# Scan mode gets a scene at each corner. Repairs then work on all scenes at once, and the
# functional mode stays that of commands.
proc read_scan_mode {} {
  read_sdc -mode scan $::env(SCAN_SDC)
  set_mode scan
  set_propagated_clock [all_clocks]
  foreach corner $::corners {
    define_scene scan_$corner -mode scan -liberty $::corner_libs($corner)
  }
  set_mode func
}

proc report_scenes {{channel stdout}} {
  foreach scene [sta::scenes] {
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set hold_tns [expr {[sta::total_negative_slack_scene_cmd $scene min] * 1e9}]
    puts $channel [format "timing %-9s %-4s setup %6.3f ns, tns %7.3f ns, hold %6.3f ns, tns %7.3f ns" [get_name $scene] \
      [sta::scene_mode_name $scene] $setup $tns $hold $hold_tns]
  }
}

proc write_stage {name} {
  write_def $::layout_dir/$name.def
  write_db $::layout_dir/$name.odb
  puts "stage $name: [format %.0f [elapsed_run_time]] s"
}

# EXTRACTION
# Runs after write_stage. The bond pads leave their nets in this session first: with the pads'
# Liberty read, extraction charges every pad net with the bond pad's six stacked plates,
# 1.6 pF, where sign-off's extraction charges none.
proc extract_stage {name} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
      [$inst findITerm pad] disconnect
    }
  }
  extract_parasitics -for_timing -ext_model_file $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules
  write_spef $::layout_dir/$name.spef
}
