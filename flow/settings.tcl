# Flow settings for edec, read by every stage and by the floorplan check

set design edec
set threads 4
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set build_dir build/edec
if {[info exists ::env(BUILD_DIR)]} { set build_dir $::env(BUILD_DIR) }
set report_dir $build_dir/reports

# Platform views
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t

# Liberty of one corner (SS, TT or FF) in the given threshold flavours (L, R, SL); with gates_timed, the sequential
# cells come from gate_timed_lib
proc cell_libs {corner flavours {gates_timed 0}} {
  global lib_dir
  set libs {}
  foreach vt $flavours {
    foreach group {AO OA SIMPLE} {
      lappend libs $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_211120.lib.gz
    }
    lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${corner}_nldm_220122.lib.gz
    set seq $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
    lappend libs [expr {$gates_timed ? [gate_timed_lib $seq] : $seq}]
  }
  return $libs
}

# A sequential Liberty whose clock gates pass their clock in the shift mode
# The clock gates' CLK-to-GCLK falling timing arc is conditional on (ENA) + (!ENA * SE). With the test enable held
# at 1 by the shift mode's case analysis, OpenSTA then passes no edge through a gate, so that the gated registers
# drop out of the mean clock arrival that the port budgets count from and out of hold repair, while sign-off times
# them. Shift-mode sessions read a copy whose timing arcs lack that condition (the power and pulse-width groups
# keep theirs), written under build/lib at run time from the platform's file: a generated file, never committed.
proc gate_timed_lib {lib} {
  set out build/lib/[file tail $lib]
  if {[file exists $out] && [file mtime $out] >= [file mtime $lib]} { return $out }
  file mkdir build/lib
  set in [open $lib]
  set text [read $in]
  close $in
  set count [regsub -all {(timing_type : combinational_fall;)\n\s*when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
  if {$count == 0} { error "gate_timed_lib: no conditional clock gate arc in $lib" }
  set temp $out.[pid]
  set file [open $temp w]
  puts -nonewline $file $text
  close $file
  file rename -force $temp $out
  puts "gate_timed_lib: $count conditions taken off in $out"
  return $out
}

proc cell_lefs {flavours} {
  global platform
  set lefs {}
  foreach vt $flavours {
    lappend lefs $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $lefs
}

# Macros, whose Liberty is typical only and serves every corner
set macro_masters {fakeram7_64x28 fakeregfile_64x64 fakeram7_256x32 fakeregfile_128x64}
set macro_libs {}
set macro_lefs {}
foreach master $macro_masters {
  lappend macro_libs $lib_dir/$master.lib
  lappend macro_lefs $platform/lef/$master.lef
}

# Synthesis
set synth_flavours {L}
set synth_period_ps 1176
set synth_driver BUFx2_ASAP7_75t_L
set synth_load_ff 3.898
set tie_high {TIEHIx1_ASAP7_75t_L H}
set tie_low {TIELOx1_ASAP7_75t_L L}
set netlist_buffer {BUFx2_ASAP7_75t_L A Y}

# DFFHQx4 has no scan twin, and the xp cells crowd the pins of M1
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# Floorplan
set utilization 0.53
set aspect_ratio 1.5
set core_margin 2.16
set outline_frozen {183.168 122.580}
set macro_halo 2.0
set min_channel 6.0
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Pins by edge, as glob patterns on port names
set pins_west {bs_* ahb_* irq clk rst_n}
set pins_east {se_* cg_*}
set pins_south {scan_* test_mode}
set pins_north {}
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}

# Orientations that keep the macros' masks unrotated
set macro_orientations {R0 MY MX R180}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Scan
set scan_chains 16
set scan_chains_fabric 1

# Placement
set place_flavours {L SL}
set place_density 0.62
set setup_margin_ps 0
set repair_passes 50

# Clock tree
# Flops and clock buffers stay LVT. The hold margin covers the step from placement estimates to extraction.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_cluster_size 16
set clock_cluster_diameter 30
set clock_leaf_span_um 40
# A clock gate whose flops span more than this (width and height added) is copied by location before the tree
# is built (flow/cts.tcl); 0 leaves the gates as synthesis gave them. 80 um gave the best global route of the
# trials on the eleventh pass's placement; no pass has yet been routed or signed off with it.
set clock_gate_span_um 80
# Clock nets are mended until their slowest load reads at most this at SS on the placement estimate, which read
# 94.4 ps on the pin that the fourth pass's routed layout gave 144.2 ps: 65 ps stands for about 100 ps routed,
# under 110 (flow/clock_slew.tcl)
set clock_slew_target_ps 65
set clock_slew_span_um 40
set cts_setup_margin_ps 10
# The post-route repair changes a routed block, whose incremental route has not yet ended clean (runs/route_repair.rst),
# so the margins before routing aim to leave it nothing: every hold slack at least route_hold_margin_ps (5 ps) on
# the routed layout's extraction. From the margin of 10 ps, functional hold came out at +4.40 ps at FF there in
# the fourth and fifth passes, 5.6 ps under it. The shift mode had 2 ps, and missed by 13.7 ps at FF, most of it
# from the register that its port budgets counted from (cts_shift.tcl). Both now keep 12 ps.
set hold_margin_ps 12
set shift_hold_margin_ps 12
set macro_clock_advance_ps 40
set fabric_delay_tolerance_ps 10

# Slew and load repair before routing keeps this share of each limit in hand: on the second pass's extracted
# parasitics 21 data pins on routed nets stood 1 to 16% over the 150 ps limit
set slew_margin_pct 20
set cap_margin_pct 10

# Routing and fill
# Capacity held back for pin access, by layer: most of the first pass's routing violations were on M2 and M3. The
# sixth pass's route used M2 to M4 for 80% of its demand and M7 for 0.2% (adjustments M2 0.5, M3 0.4, M4 0.2, M5 0.2,
# M6 0.15, M7 0.15), and its detailed route took five hours on that session's machine. With M2 to M4 held back
# further the demand moved up to M5 to M7, and on the same machine the detailed route ended clean in 157 min,
# its passes 61.6, 49.0 and 29.5 min against 61.5, 82.5 and 64.7 (runs/seventh_session.rst).
set route_adjustments {M2 0.65 M3 0.6 M4 0.45 M5 0.2 M6 0.15 M7 0.1}
set route_setup_margin_ps 5
# The detailed route's thread count, pinned as THREADS is (ROUTE_THREADS in make); 12 on every pass so far
set route_threads 12
if {[info exists ::env(ROUTE_THREADS)]} { set route_threads $::env(ROUTE_THREADS) }
# The post-route repair's nets that a buffer splits keep their old parasitics until the next extraction, which
# left shift hold 3.6 ps short of the repair's figure at FF with a margin of 2 ps. The whole route after the repair
# lays every signal net again: on trial reroute-1, with a margin of 5 ps, sign-off's hold came out at +0.7 ps, so
# the margin is 8 ps.
set route_hold_margin_ps 8
# The post-route repair's slew margin. The whole route after it detours other nets than the first route did: on
# trial reroute-1, after a repair with 20% in hand (every pin at most 120 ps on the first route's extraction), three
# pins came out 0.2% to 0.6% over 150 ps, so they had gained over 25%; on the first route, a 2-pin net of 32.7 um
# was routed 93.9 um (runs/eco_full_route.rst). With 30%, a pin must gain over 43% to cross the limit. On the
# eighth pass's first route, at SS, about 750 pins read over 105 ps, against about 300 over 120 (runs/eighth_pass.rst).
set route_slew_margin_pct 30
# Threshold swaps after the post-route repair's route (route_swap.tcl): they aim 3% under the transition limit, and
# leave a driver whose output has less hold slack than the post-route hold margin and 5 ps for the faster twin as it
# is. On the seventh pass's first route (before any repair; runs/eighth_pass.rst) they found 3 LVT drivers among
# 20 pins over 150 ps; that count came before the lookup by the timer's objects (8c05c47), when every net with a
# bracketed name was skipped, so it undercounts. On the ninth pass's repaired layout the fixed lookup found the LVT
# driver of both pins over 150 ps (runs/ninth_pass.rst).
set route_swap_margin_pct 3
set route_swap_hold_floor_ps [expr {$route_hold_margin_ps + 5}]
# The same session gives the slowest LVT gates on each path with less setup slack than this their SLVT twins
# (eco_swap_setup). The flow's extraction of the ninth pass's final route read the same worst setup slack as
# sign-off's (-0.50 ps on one endpoint), so a few ps serve.
set route_swap_setup_margin_ps 3

# Slow and fast corners in one session; the macros' typical view serves both
# With gates_timed, the clock gates pass their clock in the shift mode (gate_timed_lib)
proc read_corners {{gates_timed 0}} {
  define_corners ss ff
  foreach lib [concat [cell_libs SS $::place_flavours $gates_timed] $::macro_libs] {
    read_liberty -corner ss $lib
  }
  foreach lib [concat [cell_libs FF $::place_flavours $gates_timed] $::macro_libs] {
    read_liberty -corner ff $lib
  }
}

# Parasitics ahead of the constraints
# The constraints pick the register that the port budgets count from (at_mean_arrival) when they are read, from the
# clock arrivals as timed at that moment; with no parasitics yet, the pick differed from sign-off's. So the placement
# estimate comes first. It tells clock nets by their clocks, which are therefore created from the constraints' own
# create_clock lines ahead of them, and again by them. Clock wires take M5's figure (cts.tcl).
proc estimate_before_sdc {sdc} {
  set in [open $sdc]
  while {[gets $in line] >= 0} {
    if {[regexp {^\s*create_clock\s} $line]} { uplevel #0 $line }
  }
  close $in
  set_propagated_clock [all_clocks]
  source $::platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Repair keeps flops and clock gates LVT and signals on M2 to M7
proc repair_settings {} {
  set_dont_use [get_lib_cells [lsearch -all -inline -not $::dont_use SDF*]]
  set_dont_use [get_lib_cells {*/DFF*_SL */SDF*_SL */ICG*_SL */DHL*_SL */DLL*_SL}]
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer -clock $::min_clock_layer-$::max_routing_layer
}

# Output registers named after their ports are renamed
# A register named exactly like its output port bit (cg_data[13]) makes the SPEF's nodes of that port's net
# (cg_data[13]:14) read as pins of the register, which left the 352 output nets without parasitics in sign-off and
# stopped its power run. Extraction and the post-route repair rename them too, so that their SPEF fits.
proc rename_port_registers {} {
  set block [ord::get_db_block]
  set ports {}
  foreach bterm [$block getBTerms] {
    dict set ports [$bterm getName] 1
  }
  set renamed 0
  foreach inst [$block getInsts] {
    set name [string map {\\ ""} [$inst getName]]
    if {[dict exists $ports $name] && [regexp {^(.*)\[(\d+)\]$} $name -> base index]} {
      $inst rename ${base}_reg_$index
      incr renamed
    }
  }
  return $renamed
}
