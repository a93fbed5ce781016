# Timing corners

# Read the typical and fast views of the slow libraries that setup read. The SRAM has a typical view
# only, so the same file serves all three corners.
set corner_tags {slow SS typical TT fast FF}
set corner_liberty {}
foreach {corner tag} $corner_tags {
    set files [lmap file $liberty_files {string map [list _SS_ _${tag}_] $file}]
    foreach file $files {
        if {$file ni $liberty_files && ![file exists $file]} {
            error "no $tag view $file"
        }
    }
    dict set corner_liberty $corner $files
}
run_hook corners
foreach {corner files} $corner_liberty {
    foreach file $files {
        if {$file ni $liberty_files} {
            read_liberty $file
        }
    }
}

# time every step at all three
foreach {corner files} $corner_liberty {
    define_scene $corner -liberty $files
}
set corners [dict keys $corner_liberty]

# return the early and late arrival of a rising clock edge at a pin, in ps
proc clock_arrival {pin corner clock} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no arrival of $clock at [get_full_name $pin] in the $corner corner"
    }
    return [list $early $late]
}

# return the worst slack of each path group at one corner, for setup (max) or hold (min)
proc group_slacks {delay corner} {
    with_output_to_variable text {report_checks -path_delay $delay -scenes $corner -format end -group_path_count 1}
    set slacks {}
    set group ""
    foreach line [split $text \n] {
        if {[regexp {^(?:max|min)_delay/\S+ group (.+)$} $line -> group]} continue
        if {$group ne "" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)$} $line -> slack]} {
            dict set slacks $group $slack
            set group ""
        }
    }
    return $slacks
}

# Print the worst setup and hold slack of one corner. The gating check that the timer infers at the clock
# mux is shown apart, because only the merged mode of the flow times the mux select.
proc report_corner_slack {label corner} {
    set line [format "Worst slack %s, %s corner:" $label $corner]
    foreach {delay name} {max setup min hold} {
        set slacks [group_slacks $delay $corner]
        set gating [expr {[dict exists $slacks "gated clock"] ? [dict get $slacks "gated clock"] : ""}]
        set others [dict values [dict remove $slacks "gated clock"]]
        if {![llength $others]} {
            error "no $name paths timed at the $corner corner"
        }
        append line [format " %s %.1f ps" $name [tcl::mathfunc::min {*}$others]]
        if {$gating ne "" && $gating < 0} {
            append line [format " (mux select %.1f ps)" $gating]
        }
        append line ,
    }
    puts [string trimright $line ,]
    return [string trimright $line ,]
}
