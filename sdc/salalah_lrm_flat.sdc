# the top timed as one design with its partition copies: the top's constraints, the partitions' own
# exceptions, and the top's exceptions at the partition pins taken through them, since a pin inside the
# hierarchy ends no path
source sdc/salalah_lrm.sdc

foreach quad {0 1 2 3} {
  set partition u_quad$quad

  # asynchronous inputs of the partition, bounded as in the partition's own constraints
  set partition_resets [get_pins [list $partition/rst_lnk_n $partition/rst_por_n]]
  set_max_delay 1000 -ignore_clock_latency -through $partition_resets
  set_false_path -hold -through $partition_resets
  set partition_settings [get_pins [list $partition/cfg_lock_count[*] $partition/cfg_fail_limit[*]]]
  set_max_delay 1000 -ignore_clock_latency -through $partition_settings
  set_false_path -hold -through $partition_settings

  # every crossing between the partition's link tree and core_clk lands in a synchronizer or a reset
  # synchronizer, as in the partition's own constraints
  if {$mode ne "shift"} {
    set link_clock [expr {$mode eq "reduced" ? "lnk_red_clk_$quad" : "lnk_full_clk_$quad"}]

    set_max_delay 1000 -ignore_clock_latency -from [get_clocks $link_clock] -to [get_clocks core_clk]
    set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $link_clock]
    set_false_path -hold -from [get_clocks $link_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $link_clock]
  }
}

# in shift the top's own timing counts its output budgets from the register nearest the mean scan_clk arrival of
# the top's registers, since the partitions are macros there; the flat view would take the mean over every
# partition flop as well, 60 ps later at FF, and read a hold miss on every output that the top does not have
if {$mode eq "shift"} {
  set top_pins {}
  dict for {corner pins} [::clock_arrival::sinks scan_clk] {
    dict for {pin time} $pins {
      if {![string match u_quad* [get_full_name $pin]]} {
        dict set top_pins $pin $corner $time
      }
    }
  }
  set means {}
  dict for {pin corners} $top_pins {
    dict for {corner time} $corners {
      dict lappend means $corner $time
    }
  }
  set means [dict map {corner values} $means {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]
  set nearest ""
  set best 1e30
  dict for {pin corners} $top_pins {
    set off 0
    dict for {corner time} $corners {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    if {$off < $best} {
      set best $off
      set nearest $pin
    }
  }
  set_output_delay -clock scan_clk -reference_pin $nearest -max 2000 [all_outputs]
  set_output_delay -clock scan_clk -reference_pin $nearest -min 0 [all_outputs]
}
