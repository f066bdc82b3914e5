# Run by tools.mk: tclsh tools/equivalence_job.tcl TOP NETLIST STAGES FOLDER THREADS LIBERTY..
lassign $argv top netlist stages folder threads
set libraries [lrange $argv 5 end]

# NETLIST WITHOUT SCAN OUTPUTS
# The stitched chains drive scan_out, which the RTL ties low, so the port becomes an inner wire.
set source [open $netlist]
set text [read $source]
close $source
set header_end [string first ";" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]
set header [regsub {,\s*scan_out\s*\)} $header ")"]
set header [regsub {\(\s*scan_out\s*,} $header "("]
set header [regsub {\s*scan_out\s*,} $header ""]
set removed [regsub {\n\s*output\s*(\[[0-9]+:[0-9]+\])?\s*scan_out\s*;} $body "\n wire \\1 scan_out;" body]
if {$removed != 1 || [string match *scan_out* $header]} {
  error "equivalence job: scan_out not found once in the ports of $netlist"
}
set copy [open $folder/in/net.v w]
puts -nonewline $copy $header$body
close $copy

# HINTS
file copy -force $stages $folder/in/stages

# JOB
set job [open $folder/job.yaml w]
puts $job "input_paths:"
puts $job "  - \['in/ref.v', 'in/ref.v.boxes'\]"
puts $job "  - \['in/net.v', 'in/ref.v.boxes'\]"
puts $job "verilog_design1_top: '$top'"
puts $job "verilog_design2_top: '$top'"
puts $job "liberty_files: \[[join [lmap library $libraries {string cat '$library'}] {, }]\]"
puts $job "mode: replace"
puts $job "golden_x: free"
puts $job "coarse_cells: true"
puts $job "clock: \['clk'\]"
puts $job "constants: {scan_en: 0}"
puts $job "hints: \['in/stages'\]"
puts $job "threads: $threads"
puts $job "budget_wall_s: 3600"
puts $job "report_json: 'report.json'"
close $job
