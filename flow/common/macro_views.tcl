# usage: tclsh macro_views.tcl OUTPUT_DIR MACRO...
# The kit's Liberty charges about 5.7 mW of clock energy to each register file, so these run-time
# copies drop every internal_power group, and sign-off adds the specification's figures instead.

lassign $argv output_dir
set macros [lrange $argv 1 end]
set kit_dir $env(PLATFORM_DIR)/lib/NLDM
file mkdir $output_dir

foreach macro $macros {
    set source [open $kit_dir/$macro.lib]
    set text [read $source]
    close $source

    set kept {}
    set dropped 0
    set depth 0
    foreach line [split $text \n] {
        if {$depth == 0 && [regexp {^\s*internal_power\s*\(\s*\)\s*\{} $line]} {
            set depth 1
            incr dropped
            continue
        }
        if {$depth > 0} {
            incr depth [regexp -all {\{} $line]
            incr depth -[regexp -all {\}} $line]
            continue
        }
        lappend kept $line
    }

    if {$dropped == 0 || [string first internal_power [join $kept \n]] >= 0} {
        puts stderr "macro_views: $macro: internal_power groups not removed cleanly"
        exit 1
    }

    set target [open $output_dir/$macro.lib.tmp w]
    puts -nonewline $target [join $kept \n]
    close $target
    file rename -force $output_dir/$macro.lib.tmp $output_dir/$macro.lib
    puts "macro_views: $macro: $dropped internal_power groups removed"
}
