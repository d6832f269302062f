# Recovery and removal slack from each reset synchronizer, for one mode and corner
#
# A read-out, not a check: it prints, for the second stage of each reset synchronizer whose
# output resets registers (u_core_state_pclk only tells the APB side of the core's reset), the
# number of asynchronous register pins that it reaches and the worst recovery and removal slack among
# them. It fails when a synchronizer is missing, reaches no asynchronous pin, or a slack can't
# be read.
#
#   MODE=func CORNER=fast DATABASE=.../6_final.odb SPEF=.../fast.spef \
#     openroad -exit -no_init scripts/reset_figures.tcl

if {![info exists ::env(BUILD_DIR)]} {
  set ::env(BUILD_DIR) build/kutno_edg
}
source flow/kutno_edg/setup.tcl

set mode $::env(MODE)
set corner $::env(CORNER)
set database $::env(DATABASE)
set spef $::env(SPEF)
set faults {}

foreach lib [dict get $corner_libs $corner] {
  read_liberty $lib
}
read_db $database
set ::clock_tree_built 1
read_sdc [dict get $mode_sdc $mode]
if {![file exists $spef]} {
  puts "reset_figures $mode $corner: FAIL, no parasitics file $spef"
  exit 1
}
read_spef $spef

set async_pins [all_registers -async_pins]
puts [format "%-20s %8s %14s %14s" synchronizer pins "recovery ns" "removal ns"]
foreach sync {u_core_reset u_apb_reset} {
  set from [get_pins -quiet $sync.reset_stage2_reg/CLK]
  if {$from eq ""} {
    lappend faults "no second stage $sync.reset_stage2_reg"
    continue
  }
  set row [list $sync]
  set counted 0
  foreach delay {max min} {
    # One path to each asynchronous pin, so that the count is the number of pins reached
    set paths [find_timing_paths -from $from -to $async_pins -path_delay $delay \
      -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
    if {![llength $paths]} {
      lappend faults "$sync reaches no asynchronous pin ($delay)"
      lappend row - -
      continue
    }
    set worst ""
    foreach path $paths {
      set slack [get_property $path slack]
      if {![string is double -strict $slack] || abs($slack) > 1e6} {
        lappend faults "$sync: no slack at [get_full_name [get_property $path endpoint]]"
        continue
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {!$counted} {
      lappend row [llength $paths]
      set counted 1
    }
    if {$worst eq ""} {
      lappend row -
    } else {
      lappend row [format %+.3f $worst]
    }
  }
  puts [format "%-20s %8s %14s %14s" {*}$row]
}

foreach fault $faults {
  puts "reset_figures: $fault"
}
if {[llength $faults]} {
  puts "reset_figures $mode $corner: FAIL, [llength $faults] faults"
  exit 1
}
puts "reset_figures $mode $corner: done"
