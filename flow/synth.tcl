yosys -import

set platform $::env(FLOW_HOME)/platforms/asap7
set out $::env(FLOW_OUT)
set libs $::env(FLOW_LIBS)
set design_json [expr {[info exists ::env(DESIGN_JSON)] ? $::env(DESIGN_JSON) : "design.json"}]

# sources from design.json
set files [exec python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv\[1\]))\['files'\]))" $design_json]
set parameters {}
if {[info exists ::env(NUM_TAGS)]} {
  lappend parameters -G NUM_TAGS=$::env(NUM_TAGS)
}

# slow corner cells and macro views
set cell_libs [glob $libs/*_SS_*.lib]
set macro_libs [concat [glob $platform/lib/NLDM/fakeram*.lib $platform/lib/NLDM/fakeregfile*.lib] views/pll_800m_ss.lib]
foreach lib [concat $cell_libs $macro_libs] {
  read_liberty -lib -overwrite $lib
}

read_slang --top yangtze_psr {*}$parameters {*}$files
hierarchy -check -top yangtze_psr

# Flat synthesis would merge the copies of the reset synchronisers and the
# per-unit reset flops, which have equal inputs, so the asynchronous flops are kept.
yosys proc
setattr -set keep 1 {t:$aldff} {t:$adff}
# The copies of init_busy are equal flops on purpose, one beside each group of SRAMs
# (psr_clock_reset), so they are kept too.
setattr -set keep 1 {w:init_busy_copy %ci1:+[Q]}

# generic synthesis
synth -top yangtze_psr -flatten -run :fine
synth -top yangtze_psr -run fine:check -noabc
opt_clean -purge

# clock gates ahead of flop mapping
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# flops keep the names of their registers
splitnets
yosys rename -wire {t:$_*DFF*}

# flops and logic
set seq_lib [lsearch -inline $cell_libs *SEQ_LVT*]
dfflibmap -liberty $seq_lib -dont_use *DFFHQx4* -dont_use *DFFLQ* -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7*
opt

set abc_libs {}
foreach lib $cell_libs {
  lappend abc_libs -liberty $lib
}
set constraints $out/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -D 1250 -constr $constraints {*}$abc_libs \
  -dont_use *x1p*_ASAP7* -dont_use *xp*_ASAP7* -dont_use SDF* -dont_use ICG*

setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $out/synth_check.txt check -assert -mapped
set stat_libs $abc_libs
foreach lib $macro_libs {
  lappend stat_libs -liberty $lib
}
tee -o $out/synth_stat.txt stat {*}$stat_libs

set all_cells [lindex [tee -q -s result.string select -count t:*] 0]
set macros [lindex [tee -q -s result.string select -count t:fakeram* t:fakeregfile* t:pll_800m] 0]
set cells [expr {$all_cells - $macros}]
set handle [open $out/synth_cells.txt w]
puts $handle [format "cells %d against the 48000 estimate (%.0f%%), macros %d" $cells [expr {100.0 * $cells / 48000}] $macros]
close $handle

write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
