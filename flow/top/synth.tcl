# Top-level synthesis
source flow/top/settings.tcl
file mkdir $top_dir/reports

# Read the cells, the memories and the node's abstract
set libraries [cell_libraries SS]
foreach library $libraries {
  yosys read_liberty -lib $library
}
foreach memory [concat $memories $node_memories] {
  yosys read_liberty -lib $lib_dir/$memory.lib
}
yosys read_liberty -lib $node_dir/sic_node_SS.lib

# Read the RTL, with the node as a black box
set rtl [concat rtl/sic_pkg.sv [lsort [lsearch -all -inline -not [glob rtl/*.sv] rtl/sic_pkg.sv]]]
yosys read_slang --top sic_top --keep-hierarchy --blackboxed-module sic_node {*}$rtl
yosys hierarchy -check -top sic_top

# Keep the strip's units as modules, so the floorplan can find their cells
yosys tee -q -o $top_dir/reports/synth_units.txt select -list-mod sic_top/t:* %M
set file [open $top_dir/reports/synth_units.txt]
set units [split [string trim [read $file]] "\n"]
close $file
foreach unit $units {
  if {[rtlil::has_attr -mod $unit blackbox]} continue
  puts "keeping unit $unit"
  yosys setattr -mod -set keep_hierarchy 1 $unit
}

# Elaborate and flatten inside each unit
yosys chformal -remove
# Map register arrays to flops word by word ahead of synth, as the node does: otherwise
# opt_mem_widen packs words into wide rows whose flops lose the RTL's register names.
yosys memory_collect
yosys memory_map
# Map adders to Kogge-Stone: the ripple map left the order unit's 48-bit divider 1.1 ns short.
# FSM extraction is off, since it recodes datapath registers and renames their flops.
yosys synth -top sic_top -flatten -noabc -nofsm -booth -extra-map +/choices/kogge-stone.v -run :check

# Name the flops after their registers
yosys splitnets
yosys rename -wire t:*DFF*

# Map the flops and the logic
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach library $libraries {
  lappend liberty_args -liberty $library
}
yosys dfflibmap {*}$liberty_args {*}$dont_use_args
yosys opt
yosys setundef -zero

# Map for delay against a loaded output, so ABC sizes and buffers as the placed netlist needs.
# Without a load it takes ripple carries and x1 gates for paths that miss by 100 to 500 ps.
# The target is 700 ps, not the period, because ABC sees no wires: paths it closed at the
# period came out 50 to 120 ps late once placed.
set constraints $top_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
yosys abc -D 700 -constr $constraints {*}$liberty_args {*}$dont_use_args
yosys splitnets
yosys opt_clean -purge

# Tie constants and buffer feed-throughs
yosys hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
yosys insbuf -buf BUFx2_ASAP7_75t_R A Y

# Report and write
yosys tee -o $top_dir/reports/synth_check.txt check
yosys tee -o $top_dir/reports/synth_stat.txt stat {*}$liberty_args
yosys check -assert -mapped
yosys write_verilog -noattr -noexpr -nohex -nodec $top_dir/synth.v
