Runs
====

One row per run that decided something, failed ones too. Each row names
its record in this folder. Figures are at the slow corner
(slow_1p08V_125C) unless the record says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 8 8 8 9 8 9 14

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2)
     - record
   * - synth-first
     - c014566
     - synthesis, both levels
     - +0.07 / +0.12 (estimate)
     - 0
     - 
     - 
     - 
     - 443,506 / 463,434
     - synth-first.rst
   * - layout-band-depth, 100 um band
     - before c014566
     - trial global route
     - 
     - 
     - 
     - 469 gcells
     - 
     - 
     - layout-band-depth.rst
   * - layout-band-depth, 130 um band
     - before c014566
     - trial global route
     - 
     - 
     - 
     - 31 gcells
     - 
     - 
     - layout-band-depth.rst
   * - layout-place-repair, first placement
     - before c014566
     - placement
     - -0.91
     - -21.9
     - 
     - 
     - 
     - 493,916
     - layout-place-repair.rst
   * - layout-place-repair, with repair
     - before c014566
     - placement
     - +0.87
     - 0
     - 
     - 
     - 
     - 492,403
     - layout-place-repair.rst
   * - layout-branch-place
     - 5011f85
     - placement, trial global route
     - +0.78 (+0.68 at route)
     - 0
     - -0.54 (ideal clocks)
     - 19 gcells
     - not run
     - 490,291
     - layout-branch-place.rst
   * - toplayout-placement-repair, slew repair alone
     - 248980a
     - placement
     - -1.22
     - -8.35
     - -0.34 (ideal clocks)
     - 
     - 
     - 
     - toplayout-placement-repair.rst
   * - toplayout-clamps-and-scan-pins, scan pins west
     - 248980a
     - placement
     - -2.95
     - -14.84
     - 
     - 
     - 
     - 
     - toplayout-clamps-and-scan-pins.rst
   * - toplayout-output-channel, skid in the channel
     - 248980a
     - trial global route
     - 
     - 
     - 
     - failed
     - 
     - 
     - toplayout-output-channel.rst
   * - toplayout-top-place
     - 248980a
     - placement, trial global route
     - +0.73 (+0.89 at route)
     - 0
     - -0.42 (fast, ideal clocks)
     - 168 edges
     - not run
     - 358,077
     - toplayout-top-place.rst
   * - branchroute-wire-capacitance, nominal wires
     - 75e9122
     - GDS, sign-off timing
     - +0.149 (sign-off)
     - 0
     - +0.08 (flow, fast)
     - 0
     - 0
     - 
     - branchroute-wire-capacitance.rst
   * - branchroute-route, wires scaled per corner
     - 75e9122
     - GDS, sign-off timing and layout
     - +0.727 (sign-off)
     - 0
     - +0.093 (sign-off, fast)
     - 0
     - 0
     - 
     - branchroute-route.rst
   * - branchsignoff-first
     - 2510103
     - full sign-off of the partition
     - +0.727
     - 0
     - +0.093 (fast)
     - 0
     - 0
     - 309,453
     - branchsignoff-first.rst
   * - branch-clock-skew, tree skew bounded at 0.15 ns
     - 047a510
     - GDS, sign-off timing
     - +0.853
     - 0
     - +0.074 (fast)
     - 0
     - 
     - 
     - branch-clock-skew.rst
   * - toplayout-views, views of the routed partition
     - 3a25706
     - partition views, one session a corner
     - 
     - 
     - 
     - 
     - 
     - 
     - toplayout-views.rst
   * - toplayout-clock-tree, trunk, feeds and level balance
     - 3a25706
     - clock tree
     - 
     - 
     - 
     - 
     - 
     - 
     - toplayout-clock-tree.rst
   * - toplayout-route
     - 3a25706
     - GDS, sign-off
     - +0.025 (sign-off)
     - 0
     - -0.017 (sign-off, fast)
     - 0
     - 0
     - 
     - toplayout-route.rst
   * - toplayout-hold-eco
     - ba44001
     - ECO on the routed top
     - +0.887 (sign-off)
     - 0
     - +0.057 (sign-off, fast)
     - 0
     - 0
     - 
     - toplayout-hold-eco.rst
   * - signoff-final, both levels
     - 3af246a (build), e058e8e and d005a48 (runs)
     - full sign-off, flat checks, netlist simulations
     - +0.853 / +0.887; flat +0.805
     - 0
     - +0.074 / +0.057 (fast); flat +0.066
     - 0
     - 0 at both levels
     - 311,494 (partition)
     - signoff-final.rst
   * - toplayout-antenna-strict, diode counted from its joining metal
     - 78bf50e
     - check of the top's GDS
     - 
     - 
     - 
     - 
     - 0 antenna markers
     - 
     - toplayout-antenna-strict.rst
   * - handoff-views, hand-off views and their checks
     - 84ce9d8, hand-off files uncommitted
     - hand-off folder, views loaded and timed
     - +0.853 / +0.887 (hand-off SDC)
     - 0
     - +0.074 / +0.057 (fast, hand-off SDC)
     - 
     - 
     - 
     - handoff-views.rst
   * - rtl-short-symbols, restarted symbols in the partition
     - 0328353, bench files of the testbench branch uncommitted
     - partition routed (layout flow's report), bench of both levels
     - +0.469 (flow)
     - 0
     - +0.067 (flow)
     - 
     - 0 (router)
     - 951,210 die (goal 859,718)
     - rtl-short-symbols.rst
   * - layout-decap, decap before detailed routing at both levels
     - db5d043 with the flow changes of the record
     - GDS, sign-off timing and routing, partition DRC and LVS
     - +0.853 / +0.588 (sign-off)
     - 0
     - +0.074 / +0.093 (sign-off, fast)
     - 0
     - 0 (partition, sign-off); 0 on M1 at the top (kit's main deck)
     - 
     - layout-decap.rst
   * - layout-frozen-core, partition in its frozen core after the RTL fixes
     - c3689cf, 4b4b9ce
     - partition and top routed (layout flow's reports)
     - -2.45, then +0.52 (partition); +0.981 (top)
     - 0
     - +0.145 (top, fast)
     - 34, then 9 (partition)
     - 0 (router)
     - 928.32 x 926.10 die, 57.4% start
     - layout-frozen-core.rst
   * - rtl-return-hazard, a leaf back within the loop latency
     - 558d346, 45fecaf
     - partition routed, sign-off slack of the partition, bench of both levels
     - -0.060, then +0.329 (sign-off)
     - 
     - +0.083 (sign-off, fast)
     - 
     - 
     - 18,269 cells (synthesis)
     - rtl-return-hazard.rst
   * - signoff-clean, make signoff on a clean clone
     - 4b4b9ce
     - GDS and full sign-off of both levels, checks, hand-off views
     - +0.307 / +0.723
     - 0
     - +0.074 / +0.049 (fast)
     - 0
     - 0
     - 859,717 / 4,871,444 die
     - signoff-clean.rst
   * - signoff-clean-2, make signoff on clean clones of 45fecaf and 28ece0f
     - 45fecaf, 28ece0f
     - GDS and full sign-off of both levels, checks, hand-off views
     - +0.329 / +0.739
     - 0
     - +0.083 / +0.068 (fast)
     - 0
     - 0
     - 859,717 / 4,871,444 die
     - signoff-clean-2.rst
   * - signoff-clean-3, make signoff on a clean clone, every project check passing
     - fe274bc
     - GDS and full sign-off of both levels, checks, hand-off views
     - +0.329 / +0.739
     - 0
     - +0.083 / +0.068 (fast)
     - 0
     - 0
     - 859,717 / 4,871,444 die
     - signoff-clean-3.rst
   * - layout-52pct, both levels in the outline of 52% starting utilization, and the partition's placement settings tried again
     - 8952051
     - both levels routed (layout flow's reports); four settings of the partition through global route
     - +0.872 (partition), +1.044 (top)
     - 0
     - +0.073 / +0.145 (fast)
     - 55 / 116 edges after repair
     - 0 (router)
     - 974.88 x 975.24 die, 51.8% start
     - layout-52pct.rst
   * - signoff-clean-4, make signoff on a clean clone of release 1.2
     - 8952051
     - GDS and full sign-off of both levels, checks, hand-off views
     - +0.653 / +0.930
     - 0
     - +0.048 / +0.096 (fast)
     - 0
     - 0
     - 950,742 / 5,366,396 die
     - signoff-clean-4.rst
   * - rtl-leaf-slots, the seven hazards_open cases in the sign-off bench
     - 636c592, e3f4ede, da66a9b
     - bench in the simulator, both levels
     - 
     - 
     - 
     - 
     - 
     - 20,631 partition cells
     - rtl-leaf-slots.rst
   * - layout-leaf-slots, trial layout of the four-slot phase loop
     - e3f4ede
     - placement, both levels (layout flow's reports)
     - +0.57 (partition), +0.75 (top)
     - 
     - 
     - 
     - 
     - 1,005,386 / 5,676,497 die, 52.0% start
     - layout-leaf-slots.rst
   * - layout-route-slots, both levels of the four-slot RTL routed and closed in the new outline
     - 0721fea
     - GDS, both levels (layout flow's reports, then sign-off)
     - +0.766 (partition), +0.701 (top)
     - 0
     - +0.099 / +0.144 (fast)
     - 42 tracks / 580 tracks on 525 edges over adjusted capacity
     - 0 (router)
     - 1,005,386 / 5,676,496 die, 52.0% start
     - layout-route-slots.rst
   * - signoff-clean-5, make signoff on a clean clone of release 1.3, locked limits compared
     - 0721fea
     - GDS and full sign-off of both levels, checks, hand-off views
     - +0.658 / +0.527
     - 0
     - +0.078 / +0.102 (fast)
     - 0
     - 0
     - 1,005,386 / 5,676,496 die
     - signoff-clean-5.rst
   * - eco-start-bound, the start-bound monitor as an ECO on the routed top of release 1.3
     - 6227ede
     - GDS of the top after the ECO, trial sign-off without DRC and LVS
     - +0.527 (top; new paths +3.06)
     - 0
     - +0.102 (fast; new paths +0.15)
     - 8 after the first incremental pass, rerouted
     - 0 (router)
     - 5,676,496 die, 67 cells added, 5 removed
     - eco-start-bound.rst
   * - signoff-clean-6, make signoff on a clean clone of release 1.4 (ECO), locked limits compared
     - 6227ede
     - GDS and full sign-off of the partition and of the top after the ECO, checks, hand-off views
     - +0.658 / +0.527
     - 0
     - +0.078 / +0.102 (fast)
     - 0
     - 0
     - 1,005,386 / 5,676,496 die
     - signoff-clean-6.rst
   * - rtl-ring-reset, the ring stations kept through rst_ring_n, and the top laid out again from the RTL
     - b393758, 3af6b8d
     - bench before and after the fix; GDS of both levels, sign-off without DRC and mutants, project checks (development build)
     - +0.658 / +0.736
     - 0
     - +0.078 / +0.072 (fast)
     - 0
     - 
     - 1,005,386 / 5,676,496 die, 119,783 instances
     - rtl-ring-reset.rst
   * - signoff-clean-7, make signoff on a clean clone of release 1.5, locked limits compared
     - 3af6b8d
     - GDS and full sign-off of both levels, checks, hand-off views
     - +0.658 / +0.736
     - 0
     - +0.078 / +0.072 (fast)
     - 0
     - 0
     - 1,005,386 / 5,676,496 die
     - signoff-clean-7.rst
   * - signoff-clean-8, make signoff on a clean clone with the pair run's test_mode reset check, locked limits compared
     - 57f5668
     - GDS and full sign-off of both levels, checks, hand-off views
     - +0.658 / +0.736
     - 0
     - +0.078 / +0.072 (fast)
     - 0
     - 0
     - 1,005,386 / 5,676,496 die
     - signoff-clean-8.rst
