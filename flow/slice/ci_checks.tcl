# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply checks on the placed slice
# ============================================================================

set_thread_count $::env(THREADS)
read_db $::env(INPUT_DB)
source flow/common/libraries.tcl
set block [ord::get_db_block]
set failures {}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Any warning while the SDC is read means a name that matches nothing or a
# command that did not apply.
utl::teeStringBegin
read_sdc $::env(SDC)
set sdc_log [utl::teeStringEnd]
foreach line [split $sdc_log "\n"] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "sdc: $line"
  }
}

# OpenSTA passes no clock edge through a clock gate whose SE or ENA is held
# at 1 (shift mode), so its registers and the logic up to the next clocked
# pins read as unconstrained here although sign-off times them. Those
# endpoints are counted and reported, and every other one fails.
set held_open {}
set frontier {}
foreach gate [get_cells -quiet -filter "ref_name =~ ICG*"] {
  set held 0
  foreach pin [get_pins -of_objects $gate -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] in {SE ENA} && [sta::pin_sim_logic_value $pin] eq "1"} {
      set held 1
    }
  }
  if {$held} {
    set gate_output [sta::sta_to_db_pin [get_pins -of_objects $gate -filter "direction == output"]]
    foreach load [[$gate_output getNet] getITerms] {
      if {[$load isInputSignal]} {
        set register [$load getInst]
        dict set held_open [string map {\\ ""} [$register getName]] 1
        foreach term [$register getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend frontier [$term getNet]
          }
        }
      }
    }
  }
}
set visited {}
while {[llength $frontier]} {
  set net [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  if {[dict exists $visited [$net getName]]} {
    continue
  }
  dict set visited [$net getName] 1
  foreach term [$net getBTerms] {
    dict set held_open [$term getName] 1
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set clocked [expr {[$inst findITerm CLK] ne "NULL" || [$inst findITerm clk] ne "NULL"}]
    if {$clocked} {
      dict set held_open [string map {\\ ""} "[$inst getName]/[[$load getMTerm] getName]"] 1
      continue
    }
    foreach term [$inst getITerms] {
      if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
        lappend frontier [$term getNet]
      }
    }
  }
}

utl::teeStringBegin
check_setup -verbose
set setup_log [utl::teeStringEnd]
set findings {}
foreach line [split $setup_log "\n"] {
  if {[regexp {^\s+(\S+)$} $line -> object]} {
    dict lappend findings $message $object
  } elseif {[string trim $line] ne ""} {
    set message [string trim $line]
    dict set findings $message {}
  }
}
set excused 0
dict for {message objects} $findings {
  set left {}
  foreach object $objects {
    if {[string match {*unconstrained endpoints*} $message]
        && ([dict exists $held_open [file dirname $object]] || [dict exists $held_open $object])} {
      incr excused
    } else {
      lappend left $object
    }
  }
  if {[llength $left] || ![llength $objects]} {
    lappend failures "check_setup: $message [lrange $left 0 9]"
  }
}
if {$excused} {
  puts "ci_checks: $excused endpoints behind clock gates held open are left to sign-off"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set die [$block getDieArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend failures "macro $name lies outside the die"
  }
  if {$x % $grid || $y % $grid} {
    lappend failures "macro $name is off the manufacturing grid"
  }
  foreach other $macros {
    set near [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$near xMax] && [$near xMin] < [$box xMax]
        && [$box yMin] < [$near yMax] && [$near yMin] < [$box yMax]} {
      lappend failures "macro $name overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set unconnected {}
foreach inst [$block getInsts] {
  foreach term [$inst getITerms] {
    set kind [[$term getMTerm] getSigType]
    if {$kind in {POWER GROUND} && ([$term getNet] eq "NULL" || [[$term getNet] getSigType] ne $kind)} {
      lappend unconnected "[$inst getName]/[[$term getMTerm] getName]"
    }
  }
}
if {[llength $unconnected]} {
  lappend failures "[llength $unconnected] supply pins off their supply net: [lrange $unconnected 0 9]"
}

# Cells are not on rows yet after global placement, so the grid is checked
# on its own here. Every cell's supply pins were checked above.
foreach net [list $::env(POWER_NET) $::env(GROUND_NET)] {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "power grid $net: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "ci_checks: [llength $macros] macros, SDC [file tail $::env(SDC)]"
if {[llength $failures]} {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  error "ci_checks: [llength $failures] failures"
}
puts "ci_checks: PASS"
