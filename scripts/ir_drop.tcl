set level $::env(IR_DROP_LEVEL)
set db $::env(IR_DROP_DB)
set spef $::env(IR_DROP_SPEF)
set out_dir $::env(IR_DROP_OUT)
set supply 0.63

set check_name ir-drop
source scripts/sta_session.tcl

# inputs
if {$level ni {smu_slice erodium_smu}} {
  fail "unknown level $level"
}
source flow/platform.tcl
source flow/$level/config.tcl
source flow/slice_views.tcl
set libs [stdcell_libs TT]
set lefs [list $tech_lef {*}$cell_lefs]

# the level's share of the drop, from the limits that its sign-off
# configuration includes (1.0 % and 2.0 % for release 1.2.1, 1.2 % and
# 1.8 % for the speed grade)
if {[catch {exec python3 -c {
import sys, tomllib
with open(sys.argv[1], "rb") as file:
    included = tomllib.load(file)["include"]
for path in [included] if isinstance(included, str) else included:
    with open(path, "rb") as file:
        limit = tomllib.load(file).get("limits", {}).get("ir_drop_pct")
    if limit is not None:
        print(limit)
} signoff/$level.toml} limit_pct]} {
  fail "no IR-drop limit from signoff/$level.toml: $limit_pct"
}
if {![string is double -strict $limit_pct]} {
  fail "unparsed IR-drop limit from signoff/$level.toml: $limit_pct"
}
puts "ir-drop $level: limit $limit_pct % from signoff/$level.toml"

if {$level eq "smu_slice"} {
  lappend libs $macro_lib
  lappend lefs $macro_lef
  set level_inputs {}
} else {
  # config.tcl names the slow and fast views only; the typical one lies beside them
  lappend libs [file join [file dirname [dict get $slice_libs ss]] ${slice_master}_tt.lib]
  lappend lefs $slice_lef
  puts "slice views: [file dirname $slice_lef]"
  set slice_power_file $::env(IR_DROP_SLICE_POWER)
  set sources_file $::env(IR_DROP_SOURCES)
  set level_inputs [list $slice_power_file $sources_file]
}
foreach path [list $db $spef {*}$sdc_func {*}$lefs {*}$libs $platform_dir/setRC.tcl {*}$level_inputs] {
  if {![file readable $path]} {
    fail "missing $path"
  }
}
puts "ir-drop $level: $db, $spef, [join $sdc_func {, }]"

# layout and typical libraries
suppress_message STA 1212
suppress_message STA 1111
foreach lef $lefs {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_db $db
set block [ord::get_db_block]
if {$block eq "NULL" || [$block getName] ne $level} {
  fail "$db does not hold $level"
}
cleanly "$spef does not read cleanly" {read_spef $spef}
source $platform_dir/setRC.tcl

# The platform gives M8 and M9 no resistance, which stops PSM (PSM-0021).
# These are the figures of its extraction rules (rcx_patterns.rules), whose
# M6 and M7 agree with setRC.tcl to 0.2 %, in kOhm per um as there.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# functional constraints
set ::clock_tree_built 1
cleanly "the func constraints do not read cleanly" {
  foreach sdc $sdc_func {
    source $sdc
  }
}
set_propagated_clock [all_clocks]

# vectorless activity
# Every input but the clock toggles at random, 0.5 transitions a cycle, and
# the clock runs at its own frequency. The scan enable is set quiet because
# OpenSTA would otherwise toggle it through its case value. This is an
# estimate and not the testbench workload.
set_power_activity -input -activity 0.5
set_power_activity -input_ports [get_ports scan_en] -activity 0.0

# power
# design_power and instance_power give internal, switching, leakage and total
capture {report_power -digits 4}
set total [lindex [sta::design_power [sta::cmd_scene]] 3]
if {![string is double -strict $total] || $total <= 0} {
  fail "no power for $level"
}
if {$level eq "smu_slice"} {
  set banks [get_cells -filter "ref_name == fakeregfile_128x64" *]
  set bank_powers [lmap bank $banks {lindex [sta::instance_power $bank [sta::cmd_scene]] 3}]
  if {[llength $banks] != 8 || [tcl::mathfunc::min {*}$bank_powers] <= 0} {
    fail "[llength $banks] banks, not 8 with a power above zero"
  }
  puts [format "power: %.2f mW in total, %.2f to %.2f mW a bank" [expr {$total * 1e3}] \
    [expr {[tcl::mathfunc::min {*}$bank_powers] * 1e3}] [expr {[tcl::mathfunc::max {*}$bank_powers] * 1e3}]]

  # slice total for the top's check
  set channel [open $out_dir/power.txt w]
  puts $channel "# total power of smu_slice in mW, written by scripts/ir_drop.tcl from $db"
  puts $channel [format %.4f [expr {$total * 1e3}]]
  close $channel
} else {
  # Each slice instance draws the total that the slice's own check measured,
  # at its supply pins. PSM adds it to the power that the timer gives the
  # instance, so the slice's typical view must give none.
  set slices [get_cells -filter "ref_name == $slice_master" *]
  if {[llength $slices] != 8} {
    fail "[llength $slices] instances of $slice_master, not 8"
  }
  if {[tcl::mathop::+ {*}[lmap slice $slices {lindex [sta::instance_power $slice [sta::cmd_scene]] 3}]] != 0} {
    fail "the typical view of $slice_master gives the slices a power"
  }
  set channel [open $slice_power_file]
  set figures [regexp -all -inline -line {^[^#].*$} [read $channel]]
  close $channel
  set slice_mw [string trim [lindex $figures 0]]
  if {[llength $figures] != 1 || ![string is double -strict $slice_mw] || $slice_mw <= 0} {
    fail "$slice_power_file holds no slice power in mW"
  }
  foreach slice $slices {
    set_pdnsim_inst_power -inst [get_full_name $slice] -power [expr {$slice_mw * 1e-3}]
  }
  set own $total
  set total [expr {$own + [llength $slices] * $slice_mw * 1e-3}]
  puts [format "power: %.2f mW in total, %.2f mW in the top's own cells and %.2f mW in each of %d slices (%s)" \
    [expr {$total * 1e3}] [expr {$own * 1e3}] $slice_mw [llength $slices] $slice_power_file]
}

# voltage sources
# PSM takes a net's placed pins as its sources and falls back to a generic
# bump array without them, so the slice's M6 pins are required. The top's
# pins are whole M9 straps, so its bumps are given as source files instead.
if {$level eq "smu_slice"} {
  foreach net {VDD VSS} {
    set sources 0
    foreach bterm [[$block findNet $net] getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          incr sources [expr {[[$box getTechLayer] getName] eq "M6"}]
        }
      }
    }
    if {!$sources} {
      fail "$net has no M6 pin for a voltage source"
    }
    puts "$net: $sources M6 pins as voltage sources"
  }
} else {
  set channel [open $sources_file]
  set config [read $channel]
  close $channel
  foreach net {VDD VSS} volts [list $supply 0.0] {
    if {![regexp -line "^sources\\.$net = (.*)\$" $config -> list]} {
      fail "no sources.$net in $sources_file"
    }
    set points [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $list]
    if {![llength $points] || [llength $points] / 4 != [regexp -all {\[} $list] - 1} {
      fail "sources.$net in $sources_file does not parse"
    }

    # PSM ties a point that misses the grid to the nearest node without a
    # warning, so every point must lie on an M9 strap of its own rail.
    set straps {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend straps [lmap edge {xMin yMin xMax yMax} {ord::dbu_to_microns [$box $edge]}]
        }
      }
    }
    set channel [open $out_dir/[string tolower $net]_sources.csv w]
    foreach {point layer x y} $points {
      set on_strap 0
      foreach strap $straps {
        lassign $strap left bottom right top
        if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} {
          set on_strap 1
          break
        }
      }
      if {$layer ne "M9" || !$on_strap} {
        fail "the $net source $layer ($x, $y) lies on no M9 strap of $net"
      }
      puts $channel "$x,$y,1.0,$volts"
    }
    close $channel
    puts "$net: [expr {[llength $points] / 4}] bump feed points on M9 as voltage sources ($sources_file)"
  }
}

# static drop per rail
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0
set over {}
foreach net {VDD VSS} {
  utl::teeStringBegin
  set options [list -net $net -voltage_file $out_dir/[string tolower $net]_voltage.csv]
  if {$level eq "erodium_smu"} {
    lappend options -vsrc $out_dir/[string tolower $net]_sources.csv
  }
  set code [catch {analyze_power_grid {*}$options} result]
  set text [utl::teeStringEnd]
  if {$code} {
    fail "$net analysis: [lindex [split [string trim $text] \n] end]"
  }
  if {![regexp -line {^Worstcase IR drop\s*:\s*(\S+) V} $text -> drop] || ![string is double -strict $drop]} {
    fail "no worst drop in the $net report"
  }
  # PSM leaves out an instance that it cannot map to the grid without a
  # warning, so its total must be the power above.
  if {![regexp -line {^Total power\s*:\s*(\S+) W} $text -> grid_power] || ![string is double -strict $grid_power]
      || abs($grid_power - $total) > 0.01 * $total} {
    fail [format "the $net analysis does not draw the %.2f mW above" [expr {$total * 1e3}]]
  }
  set percent [expr {100.0 * $drop / $supply}]
  puts [format "%s: worst drop %.2f mV, %.3f %% of %.2f V (limit %.1f %%)" $net [expr {$drop * 1e3}] $percent $supply $limit_pct]
  if {$percent > $limit_pct} {
    lappend over [format "%s %.3f %%" $net $percent]
  }
}

if {[llength $over]} {
  fail "[join $over {, }] over $limit_pct %"
}
puts "ir-drop: met"
