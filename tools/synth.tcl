proc words {name {default ""}} {
  if {[info exists ::env($name)]} { return $::env($name) }
  return $default
}

set top [words SYNTH_TOP]
set out [words SYNTH_OUT]
set reports [words SYNTH_REPORTS]
file mkdir $reports

set_thread_count [words SYNTH_THREADS 4]

# libraries: standard cells first, since the first sets the units, and macro views last
foreach lib [words SYNTH_LIBS] { read_liberty $lib }
set_dont_use [words SYNTH_DONT_USE]

# sources
set parameters {}
foreach parameter [words SYNTH_PARAMETERS] { lappend parameters -parameter $parameter }
read_rtl -top $top -unit_per_file -ignore_assertions {*}$parameters {*}[words SYNTH_RTL]

# registers pair by name with the RTL and never hold their complement
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_cells

# The layout estimate leaves the constraints' derates out, so the 5% late derate is given again here.
set_layout_estimate -figures {derate 0.05}
read_sdc -read_dir [words SYNTH_SDC_DIR /opt/signoff] [words SYNTH_SDC]

synthesize -effort [words SYNTH_EFFORT medium] -stages $reports/stages
write_netlist -flat $out

report_results > $reports/results.txt
report_estimate -path_count 4 > $reports/estimate.txt
report_cell_usage -flat > $reports/cells.txt
report_checks -path_count 20 > $reports/paths.txt
write_register_record -flat $reports/registers.tsv
