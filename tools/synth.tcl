# Mynah-NTX synthesis (gatesyn)

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_DIR)
set_thread_count $::env(SYNTH_THREADS)
puts "synth: $top into $out"

# Read the slow-corner libraries
# The first threshold named (LVT) gives the flip-flops. The SRAM view comes last,
# because the first library sets the time unit and the SRAM's is in ns.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef $::env(SYNTH_LEFS)
flow_source $::env(SYNTH_RC)

# Keep to cells the layout flow can use
# Only DFFHQNx1 has the scan twin (SDFHx1) that the flow swaps in, and clock
# gates stay as the RTL instantiates them.
set_dont_use $::env(SYNTH_DONT_USE)

# Bias the threshold mix
# Raising the price of the leakiest twin keeps SLVT to the paths that need it.
set_layout_estimate -figures [list leak_price $::env(SYNTH_LEAK_PRICE)]

# Keep registers as written, so that the sign-off register check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL and the constraints
read_rtl -top $top $::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Leave room for the strip wire on the bank write crossbar
set_path_margin 250 -from [get_cells cores*.port.request_banks*] -to [get_cells {banks*.bank_unit.grant* banks*.bank_unit.arbiter.*}]
set_path_margin 250 -from [get_cells banks*.bank_unit.grant*] -to [get_cells banks*.bank_unit.write_*]

# Leave room for the wire from the outer cores' queue heads to the central scheduler
set_path_margin 300 -from [get_cells cores*.tracker.head_*] -to [get_cells egress.*]

# Synthesize
puts "synth: building"
synthesize -stages $out/stages
write_netlist $out/$top.v
write_register_record $out/$top.registers.tsv

# Report results, cells and estimate
report_results > $out/results.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_check_types > $out/electrical.txt

# Count cells by threshold
set counts [dict create L 0 R 0 SL 0]
set macros 0
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict incr counts $flavor
    } else {
        incr macros
    }
}
set total 0
dict for {flavor count} $counts {
    incr total $count
}
set report [open $out/vt.txt w]
puts $report "threshold  cells  share_pct"
dict for {flavor count} $counts {
    puts $report [format "%-9s %6d %6.1f" $flavor $count [expr {100.0 * $count / $total}]]
}
puts $report [format "%-9s %6d" standard $total]
puts $report [format "%-9s %6d" macros $macros]
close $report

# Report the worst path of each class
set classes {
    "port to bank write register" {cores*.port.*} {banks*.bank_unit.write_*}
    "port to bank grant and arbiter" {cores*.port.*} {banks*.bank_unit.grant* banks*.bank_unit.arbiter.*}
    "scheduler to SRAM read pins" {egress.*} {banks*.bank_unit.memory.*}
    "SRAM read to flit register" {banks*.bank_unit.memory.macro} {egress.flit_*}
    "commit queue to scheduler" {cores*.tracker.*} {egress.*}
    "port to tracker" {cores*.port.*} {cores*.tracker.*}
    "port to bank request register" {cores*.port.*} {cores*.port.request_banks*}
}
set report [open $out/paths.txt w]
close $report
foreach {name from to} $classes {
    set report [open $out/paths.txt a]
    puts $report "== $name"
    close $report
    report_checks -from $from -to $to -digits 1 >> $out/paths.txt
}
report_checks -path_count 100000 -slack_max 0 -format end -digits 1 > $out/violations.txt

puts "synth: done, [llength [get_cells *]] cells"
