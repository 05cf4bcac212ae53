# Soft-reset assertion paths

set corner $::env(RESET_CORNER)
set cell_views {slow slow_1p08V_125C fast fast_1p32V_m40C}
set sram_views {slow slow_1p08V_125C fast fast_1p32V_m55C}
if {![dict exists $cell_views $corner]} {
  puts "reset_arcs: FAIL unknown corner $corner"
  exit 1
}

# Check the inputs
# A missing SPEF is accepted only with RESET_DEVELOP=1, for a placed database.
set develop [expr {[info exists ::env(RESET_DEVELOP)] && $::env(RESET_DEVELOP) eq "1"}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set extra_sdc [expr {[info exists ::env(RESET_EXTRA_SDC)] ? $::env(RESET_EXTRA_SDC) : ""}]
set cell_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_[dict get $cell_views $corner].lib
set libraries [list $cell_lib]
foreach master {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist} {
  lappend libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${master}_[dict get $sram_views $corner].lib
}
set inputs [list {*}$libraries $::env(CHECK_ODB) $::env(CHECK_SDC)]
if {$spef ne "" || !$develop} {
  lappend inputs $spef
}
if {$extra_sdc ne ""} {
  lappend inputs $extra_sdc
}
foreach file $inputs {
  if {$file eq "" || ![file isfile $file] || [file size $file] == 0} {
    puts "reset_arcs: FAIL missing input [expr {$file eq {} ? {(no SPEF given)} : $file}]"
    exit 1
  }
}

# Load the corner
# Without a SPEF the database is a placed one, so its clocks stay ideal and its
# wires are estimated as placement estimates them.
define_corners $corner
foreach library $libraries {
  read_liberty -corner $corner $library
}
read_db $::env(CHECK_ODB)
if {$spef ne ""} {
  set ::clock_tree_built 1
}
read_sdc $::env(CHECK_SDC)
if {$extra_sdc ne ""} {
  read_sdc $extra_sdc
}
if {$spef ne ""} {
  read_spef $spef
  set_propagated_clock [all_clocks]
  set parasitics "read from $spef, clocks propagated"
} else {
  set ::env(CORNERS) $corner
  source $::env(PROJECT_DIR)/flow/layer_rc.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement, clocks ideal (development)"
}
puts "reset_arcs: $::env(CHECK_ODB) at $corner, parasitics $parasitics"

# Enable the clear and preset arcs
# OpenSTA ends a path at an asynchronous pin unless these arcs are enabled, so
# without them the assertion of a reset reaches no data pin. RESET_ARCS=0 keeps
# them disabled for the check's own test.
set arcs [expr {![info exists ::env(RESET_ARCS)] || $::env(RESET_ARCS) ne "0"}]
sta::set_preset_clr_arcs_enabled $arcs
if {[sta::preset_clr_arcs_enabled] != $arcs} {
  puts "reset_arcs: FAIL the preset and clear arcs did not follow the setting"
  exit 1
}
puts "reset_arcs: preset and clear arcs [expr {$arcs ? {enabled} : {disabled}}]"

# Trace a pin back to the synchronizer output
# The walk follows wires, combinational arcs and clear or preset arcs, and
# stops at ports and clock-to-output arcs. It returns the fewest clear or
# preset arcs between the pin and the target, or -1 when it does not reach it.
interp recursionlimit {} 20000
proc reset_depth {pin} {
  global depth_memo target_pin
  if {[info exists depth_memo($pin)]} {
    return $depth_memo($pin)
  }
  set depth_memo($pin) -1
  if {$pin eq $target_pin} {
    set depth_memo($pin) 0
    return 0
  }
  set best -1
  foreach vertex [$pin vertices] {
    set edges [$vertex in_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      set role [$edge role]
      if {$role eq "wire" || $role eq "combinational"} {
        set step 0
      } elseif {$role eq "Reg Set/Clr"} {
        set step 1
      } else {
        continue
      }
      set depth [reset_depth [$edge from_pin]]
      if {$depth >= 0 && ($best < 0 || $depth + $step < $best)} {
        set best [expr {$depth + $step}]
      }
    }
    $edges finish
  }
  set depth_memo($pin) $best
  return $best
}

# List the asynchronous pins of a register
proc async_pins {instance} {
  set found {}
  set pins [$instance pin_iterator]
  while {[$pins has_next]} {
    set pin [$pins next]
    foreach vertex [$pin vertices] {
      set edges [$vertex out_edge_iterator]
      while {[$edges has_next]} {
        if {[[$edges next] role] eq "Reg Set/Clr"} {
          lappend found $pin
          break
        }
      }
      $edges finish
    }
  }
  $pins finish
  return [lsort -unique $found]
}

# Time the paths from a reset source through clear arcs to kept data pins
# Every such path passes a clear or preset arc of a register that the source
# clears directly, so those pins bound the search. The result holds the
# path count, the worst slack and its endpoint.
proc clear_paths {domain source first_pins endpoints side} {
  set path_ends [find_timing_paths -from $source -through $first_pins -to $endpoints \
    -path_delay $side -group_path_count [llength $endpoints] -endpoint_path_count 1 -sort_by_slack]
  set check [expr {$side eq "max" ? "setup" : "hold"}]
  set worst ""
  set worst_slack ""
  set failing {}
  foreach path_end $path_ends {
    set slack [get_property $path_end slack]
    if {$worst eq "" || $slack < $worst_slack} {
      set worst $path_end
      set worst_slack $slack
    }
    if {$slack < 0} {
      lappend failing [list $slack [get_full_name [get_property $path_end endpoint]]]
    }
  }

  # List the failing endpoints and the worst path
  if {[llength $failing]} {
    puts "reset_arcs: $domain [llength $failing] endpoints miss $check in one cycle, the worst 20:"
    foreach item [lrange [lsort -real -index 0 $failing] 0 19] {
      puts [format "reset_arcs:   %8.3f %s" {*}$item]
    }
  }
  set endpoint ""
  if {$worst ne ""} {
    set endpoint [get_full_name [get_property $worst endpoint]]
    puts "reset_arcs: $domain worst $check path, [llength $path_ends] paths"
    report_checks -from $source -through $first_pins -to [get_property $worst endpoint] \
      -path_delay $side -format full_clock_expanded -fields {fanout cap slew} -digits 3
  }
  return [dict create count [llength $path_ends] slack $worst_slack endpoint $endpoint]
}

# Name each domain's reset source and the flops of its hold level
# The core's raw reset comes from core_soft_rst_late, a cycle behind the
# synchronizer u_sync_soft_core, whose level (core_reset_hold) holds off every
# kept load for as long as the clear can act. Its flops are therefore held at 1
# by case analysis while the core is timed. The smp and ring resets come from
# their synchronizers and have no hold level.
set domains {
  core core_soft_rst_late core_clk 1 u_sync_soft_core
  smp  u_sync_soft_smp    smp_clk  2 {}
  ring u_sync_soft_ring   ring_clk 2 {}
}
set failed 0
set report [open $::env(RESET_REPORT) w]
puts $report "domain\tcorner\tcleared\tkept\tpaths\tsettle_margin_ns\theld_paths\tsetup_slack_ns\tsetup_endpoint\thold_slack_ns\thold_endpoint\tverdict"
foreach {domain synchronizer clock stage_count hold_source} $domains {

  # Find the synchronizer output flop
  # Of the synchronizer's two flops, the output flop is the one whose output
  # reaches asynchronous pins. Each is tried as the target of the walk.
  set registers [all_registers -clock $clock -cells]
  set stages {}
  foreach instance $registers {
    if {[string match "*${synchronizer}*" [get_full_name $instance]]} {
      lappend stages $instance
    }
  }
  set sync_flops {}
  foreach stage $stages {

    # Sort the domain's registers by their reset
    # A register is cleared when an asynchronous pin traces back to the
    # flop, and kept otherwise. Registers without such a pin (SRAMs) are kept.
    array unset depth_memo
    set target_pin [get_pins -of_objects $stage -filter "direction==output"]
    set cleared 0
    set first_pins {}
    set kept {}
    foreach instance $registers {
      set reached 0
      foreach pin [async_pins $instance] {
        set depth [reset_depth $pin]
        if {$depth == 0} {
          lappend first_pins $pin
        }
        if {$depth >= 0} {
          set reached 1
        }
      }
      if {$reached} {
        incr cleared
      } else {
        lappend kept $instance
      }
    }
    if {$cleared > 0} {
      lappend sync_flops [list $stage $cleared $first_pins $kept]
    }
  }
  if {[llength $stages] != $stage_count || [llength $sync_flops] != 1} {
    puts "reset_arcs: FAIL $domain found [llength $stages] registers of $synchronizer on $clock, [llength $sync_flops] of them clearing others, not $stage_count and 1"
    puts $report [join [list $domain $corner 0 0 0 none 0 none none none none FAIL] "\t"]
    incr failed
    continue
  }
  lassign [lindex $sync_flops 0] sync_flop cleared first_pins kept
  set kept_macros 0
  foreach instance $kept {
    if {[[[sta::sta_to_db_inst $instance] getMaster] isBlock]} {
      incr kept_macros
    }
  }
  puts "reset_arcs: $domain synchronizer output [get_full_name $sync_flop]"
  puts "reset_arcs: $domain $cleared registers cleared, [llength $first_pins] straight from the synchronizer, [llength $kept] kept ($kept_macros SRAMs)"
  if {[llength $kept] == 0} {
    puts "reset_arcs: FAIL $domain has no kept register"
    puts $report [join [list $domain $corner $cleared 0 0 none 0 none none none none FAIL] "\t"]
    incr failed
    continue
  }

  # Collect the data pins of the kept registers
  # The scan inputs (SCD and SCE of the kit's scan flops) are left out, because
  # scan_en is held at 0 in this mode and a soft reset cannot act in shift.
  set kept_names {}
  foreach instance $kept {
    dict set kept_names [get_full_name $instance] 1
  }
  set endpoints {}
  foreach pin [all_registers -clock $clock -data_pins] {
    if {[get_property $pin lib_pin_name] in {SCD SCE}} continue
    if {[dict exists $kept_names [get_full_name [$pin instance]]]} {
      lappend endpoints $pin
    }
  }

  # Time the paths through the clear arcs as they run
  set period [get_property [get_clocks $clock] period]
  set free [clear_paths $domain $sync_flop $first_pins $endpoints max]

  # Hold the domain's hold level at 1 and time them again
  # The hold level is high from a cycle before the clear starts until at least
  # three cycles after it, because a soft reset lasts at least one ref_clk
  # cycle. The clear must therefore settle within four periods, and within
  # that time the kept loads see the level, not the cleared flops.
  set hold_pins {}
  if {$hold_source ne ""} {
    foreach instance $registers {
      if {[string match "*${hold_source}*" [get_full_name $instance]]} {
        lappend hold_pins [get_pins -of_objects $instance -filter "direction==output"]
      }
    }
    if {[llength $hold_pins] != 2} {
      puts "reset_arcs: FAIL $domain found [llength $hold_pins] flops of the hold level $hold_source, not 2"
      puts $report [join [list $domain $corner $cleared [llength $kept] 0 none 0 none none none none FAIL] "\t"]
      incr failed
      continue
    }
    set_case_analysis 1 $hold_pins
    puts "reset_arcs: $domain hold level held at 1 on [join [lmap pin $hold_pins {get_full_name $pin}] {, }]"
    set held_max [clear_paths $domain $sync_flop $first_pins $endpoints max]
    set held_min [clear_paths $domain $sync_flop $first_pins $endpoints min]
    unset_case_analysis $hold_pins
  } else {
    set held_max $free
    set held_min [clear_paths $domain $sync_flop $first_pins $endpoints min]
  }

  # Judge the domain
  # A domain with a hold level may have no path left under it, and then its
  # slacks read none.
  set free_paths [dict get $free count]
  set settle none
  if {$free_paths > 0} {
    set settle [format %.3f [expr {[dict get $free slack] + ($hold_source eq "" ? 0.0 : 3.0 * $period)}]]
  }
  set paths [dict get $held_max count]
  set setup [dict get $held_max slack]
  set hold [dict get $held_min slack]
  if {$hold_source eq ""} {
    set ok [expr {$paths > 0 && [dict get $held_min count] > 0 && $setup >= 0 && $hold >= 0}]
  } else {
    set ok [expr {$free_paths > 0 && $settle >= 0 && ($setup eq "" || $setup >= 0) && ($hold eq "" || $hold >= 0)}]
  }
  set verdict [expr {$ok ? "PASS" : "FAIL"}]
  if {!$ok} {
    incr failed
  }
  set setup_text [expr {$setup eq "" ? "none" : [format %.3f $setup]}]
  set hold_text [expr {$hold eq "" ? "none" : [format %.3f $hold]}]
  set setup_end [expr {$setup eq "" ? "none" : [dict get $held_max endpoint]}]
  set hold_end [expr {$hold eq "" ? "none" : [dict get $held_min endpoint]}]
  if {$free_paths == 0} {
    puts "reset_arcs: FAIL $domain $corner no path through a clear or preset arc to any of [llength $endpoints] kept data pins"
  } else {
    puts "reset_arcs: $verdict $domain $corner $free_paths paths to [llength $endpoints] kept data pins, settle margin $settle ns; under the hold level $paths paths, setup $setup_text ns at $setup_end, hold $hold_text ns at $hold_end"
  }
  puts $report [join [list $domain $corner $cleared [llength $kept] $free_paths $settle $paths $setup_text $setup_end $hold_text $hold_end $verdict] "\t"]
}
close $report

if {$failed} {
  puts "reset_arcs: FAIL $failed domains at $corner"
  exit 1
}
puts "reset_arcs: PASS every soft-reset path into kept registers at $corner"
