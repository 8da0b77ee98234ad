# Checks of a placed level

source flow/common/setup.tcl
load_stage 3_place
set block [ord::get_db_block]
set failures 0

# Report a failed check and count it
proc fail {message} {
  puts "checks: FAIL $message"
  incr ::failures
}

# Constraints: every endpoint timed, no unclocked register
with_output_to_variable setup_report { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }
if {[string trim $setup_report] ne ""} {
  puts $setup_report
  fail "check_setup finds gaps in the constraints"
} else {
  puts "checks: check_setup is clean"
}

# Macros: placed, fixed, inside the core, on the rows' site grid, not overlapping
set core [$block getCoreArea]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    fail "macro $name is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name is outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width || ([$box yMin] - [$core yMin]) % $row_height} {
    fail "macro $name at ([ord::dbu_to_microns [$box xMin]], [ord::dbu_to_microns [$box yMin]]) is off the site grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if {[$first getId] >= [$second getId]} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "checks: [llength $macros] macros looked at"

# Standard cells: legal placement
if {[catch {check_placement -verbose} message]} {
  fail "check_placement: $message"
}

# Supplies: every supply pin on its net, and each grid connected
set open_pins 0
foreach inst [$block getInsts] {
  foreach pin [$inst getITerms] {
    set type [[$pin getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr open_pins
      if {$open_pins <= 10} {
        puts "checks: [$inst getName]/[[$pin getMTerm] getName] has no supply net"
      }
    }
  }
}
if {$open_pins} {
  fail "$open_pins supply pins are unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "check_power_grid $net: $message"
  }
}

# Threshold voltages: at most a quarter of the cells SLVT
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER}} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "checks: SLVT %d of %d cells (%.1f%%)" $slvt $cells $share]
if {$share > 25.0} {
  fail [format "SLVT share %.1f%% is over 25%%" $share]
}

if {$failures} {
  error "checks: $failures checks failed"
}
puts "checks: all passed"
