# Node synthesis

yosys -import

set top sic_node
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build/sic_node"}]
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set clock_period 888.9
file mkdir $build_dir/lib $build_dir/reports

# Unpack the slow-corner Liberty
# ABC reads no gzip, so the combinational views are unpacked into the build folder.
proc slow_libs {vt} {
  global lib_dir build_dir
  set files [list $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
  foreach group {AO INVBUF OA SIMPLE} {
    set packed [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]] 0]
    set unpacked $build_dir/lib/[file rootname [file tail $packed]]
    if {![file exists $unpacked] || [file mtime $unpacked] < [file mtime $packed]} {
      exec gzip -dc $packed > $unpacked
    }
    lappend files $unpacked
  }
  return $files
}

set lvt_libs [slow_libs LVT]
set rvt_libs [slow_libs RVT]
set macro_libs [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib]

# Read the kit cells and macros as black boxes
# The RTL instantiates RVT cells directly (clock gate, clock mux, reset synchroniser).
foreach lib [concat $lvt_libs $rvt_libs $macro_libs] {
  read_liberty -lib $lib
}

# Read the RTL
set sources [list rtl/sic_pkg.sv]
foreach file [lsort [glob rtl/*.sv]] {
  if {[file tail $file] ne "sic_pkg.sv"} {
    lappend sources $file
  }
}
read_slang --ignore-assertions {*}$sources --top $top
hierarchy -check -top $top

# Map register arrays to flops
# Arrays are mapped word by word ahead of synth. Otherwise opt_mem_widen packs the words of
# u_mf.result_q into wide rows, and the flops of those rows no longer carry the RTL's names.
memory_collect
memory_map

# Elaborate and optimise without ABC
# Multipliers are Booth-encoded and adders built as Kogge-Stone trees; the kit's full and
# half adders are not used, since their ripple chains set the critical cycle.
# FSM extraction is off, since it recodes the datapath register u_gram.row_exponent_q to one-hot.
synth -top $top -flatten -noabc -nofsm -booth -extra-map +/choices/kogge-stone.v
opt_clean -purge

# Name every register after its output
# Synchroniser stages keep stage1_q and stage2_q, which scan insertion relies on.
splitnets -driver
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map registers
# Only the QN flops are allowed: DFFHQx4 has no scan twin and DFFLQ* clock on the wrong edge.
dfflibmap -liberty [lindex $lvt_libs 0] \
  -dont_use DFFHQx4_ASAP7_75t_L -dont_use DFFLQ* -dont_use DFFASRHQN* \
  -dont_use SDF* -dont_use DHL* -dont_use DLL* -dont_use ICG*
opt_clean

# Map logic for delay at the core period
# ABC maps to LVT only. RVT gave 25 ps worse slack on the hop's critical cycle; RVT and SLVT
# are left to the physical flow (hold buffers, power recovery, and SLVT where a path needs it).
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set abc_args [list -D $clock_period -constr $constraints]
foreach lib [lrange $lvt_libs 1 end] {
  lappend abc_args -liberty $lib
}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DLL* DHL* TAPCELL* FILLER* DECAP*} {
  lappend abc_args -dont_use $pattern
}
abc {*}$abc_args

# Tie constants and buffer feed-through nets
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert

# Write the netlist and the cell count
set liberty_args {}
foreach lib [concat $lvt_libs $rvt_libs $macro_libs] {
  lappend liberty_args -liberty $lib
}
tee -o $build_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/synth.v
