#!/usr/bin/env tclsh
# Remove an output port from a netlist copy

if {[llength $argv] != 4} {
    puts stderr "usage: remove_output.tcl NETLIST COPY TOP PORT"
    exit 2
}
lassign $argv source copy top port

set channel [open $source]
set text [read $channel]
close $channel

# Find the top module's port list
set header "(module\\s+\\\\?${top}\\s*\\()(\[^;\]*)(\\)\\s*;)"
if {![regexp -indices $header $text -> opening list closing]} {
    puts stderr "remove_output: no module $top in $source"
    exit 1
}

# Drop the port from the list
set names {}
foreach name [split [string range $text {*}$list] ","] {
    lappend names [string trim $name]
}
set kept [lsearch -all -inline -exact -not $names $port]
if {[llength $kept] == [llength $names]} {
    puts stderr "remove_output: $top has no port $port in its list"
    exit 1
}
set text [string replace $text {*}$list [join $kept ",\n    "]]

# Turn its declaration into a wire, unless a wire is declared already
set declaration "output\\s+(\\\[\[^\]\]*\\\]\\s*)?${port}\\s*;"
if {![regexp $declaration $text]} {
    puts stderr "remove_output: no output declaration of $port"
    exit 1
}
if {[regexp "wire\\s+(\\\[\[^\]\]*\\\]\\s*)?${port}\\s*;" $text]} {
    set text [regsub $declaration $text ""]
} else {
    set text [regsub $declaration $text "wire \\1$port;"]
}

set channel [open $copy w]
puts -nonewline $channel $text
close $channel
puts "remove_output: $port removed from $top in $copy"
