# ---------------------------------------------------------------------------
# eqcheck_job.tcl : netlist copy and job file for eqcheck
# ---------------------------------------------------------------------------

array set option $argv

set folder   $option(-folder)
set top      $option(-top)
set removed  $option(-remove)

# ---------------------------------------------------------------------------
# Netlist without the removed outputs
# ---------------------------------------------------------------------------
# A removed output is kept as a wire, so the cells that drive it stay.
set file [open $option(-netlist)]
set text [read $file]
close $file

if {![regexp -indices "module\\s+\\\\?$top\\s*\\((\[^;\]*)\\)\\s*;" $text header ports]} {
    puts stderr "eqcheck_job: no header of module $top in $option(-netlist)"
    exit 1
}
set names {}
foreach name [split [string range $text {*}$ports] ,] {
    set name [string trim $name]
    if {$name ni $removed} {
        lappend names $name
    }
}
set text [string replace $text {*}$ports [join $names ", "]]

foreach port $removed {
    set output "\\moutput\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
    set wire   "\\mwire\\s+(\\\[\[^\]\]*\\\]\\s*)?$port\\s*;"
    if {[regexp $wire $text]} {
        set count [regsub $output $text "" text]
    } else {
        set count [regsub $output $text "wire \\1$port;" text]
    }
    if {$count != 1} {
        puts stderr "eqcheck_job: no output $port in $option(-netlist)"
        exit 1
    }
}

set file [open $folder/in/net.v w]
puts -nonewline $file $text
close $file

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------
proc quoted {words} {
    set items {}
    foreach word $words {
        lappend items '$word'
    }
    return "\[[join $items ", "]\]"
}

set constants {}
foreach {port value} $option(-constants) {
    lappend constants "$port: $value"
}

set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job {  - ['in/ref.v', 'in/ref.v.boxes']}
puts $job {  - ['in/net.v', 'in/ref.v.boxes']}
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: [quoted $option(-libraries)]"

# Registers are free because synthesis may still merge a few kept ones. The
# RTL reads past the end of some arrays, which the reference writes as x, so
# such an x may take any value.
puts $job "mode: replace"
puts $job "golden_x: dont_care"
puts $job "coarse_cells: true"

puts $job "clock: [quoted $option(-clocks)]"
puts $job "control_rule: $option(-control_rule)"
puts $job "constants: {[join $constants ", "]}"

# Synthesis writes the keys that its hints need into their first lines.
if {$option(-hints) ne ""} {
    puts $job "hints: [quoted $option(-hints)]"
    set file [open $folder/$option(-hints)/hints.lec]
    foreach line [split [read $file] \n] {
        if {[regexp {^# the job needs (.*)$} $line -> keys]} {
            foreach key [split $keys ,] {
                puts $job [string trim $key]
            }
        }
    }
    close $file
}

puts $job "threads: $option(-threads)"
puts $job "budget_wall_s: $option(-wall)"
puts $job "report_json: 'report.json'"
puts $job "log_file: 'eqcheck.log'"
close $job
