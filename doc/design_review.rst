Design review
=============

The plan was reviewed twice against the requirements, each time by reading alone, before the RTL was written. Each finding below gives the failing case, its severity, the change made to the plan or the reason for none, and the test or run that covers it. Findings R1 to R14 come from the first review and S1 to S4 from the second. Findings F1 to F5 come from a review of the floorplan that moved the rank pipeline into one channel between the edge-cost columns, made after the RTL freeze by reading the requirements, the specification and the floorplan script and by measuring the placed database of run fp-south. Findings G1 to G4 come from a review of the plan for the 1.2 GHz grade, made by reading the requirements, that plan and release 1.2's sign-off figures. Findings P1 to P5 come from a review of the plan for release 3.0's SRAM clock gating, an RTL change after the freeze, made by reading the requirements, that plan and the kit's Liberty.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A syntax word taken into a skid buffer while its 64 x 64 unit is still in the Cost stage waits about 600 cycles for its blend beat, and a second entry waits a whole unit period.
     - high
     - ``syn_ready`` is a register that rises only when the head unit is ranked, the selector is empty and the blend buffer has room. The syntax link has no buffer. Latency counts from the accepted word.
     - bench workload run (FIGURE select_cycles), stalls runs with syntax offered early and late
   * - R2
     - With one rank table, Rank of unit n+1 overwrites the ranking of unit n while n waits for its syntax word, and a wrong blend beat leaves without an error.
     - high
     - Two rank pages that follow the result pages.
     - bench stalls runs with ``blend_ready`` held low and syntax delayed, every beat checked against the model
   * - R3
     - Pages freed when the syntax word is accepted let the intake overwrite unit n's candidates with unit n+4's before the selector reads them.
     - high
     - The slot and the result and rank pages are freed when the blend buffer is loaded.
     - bench stalls runs with the candidate producer kept ahead
   * - R4
     - Two clients on each single-port store make selection take 6 to 64 cycles when the selector loses arbitration.
     - medium
     - The selector has priority. The Rank stage holds one result write and the intake holds its candidate writes. The Cost stage takes phases from the unit queue, never from the candidate store.
     - FIGURE select_cycles in runs where syntax lands during Rank writes and candidate loading
   * - R5
     - No concatenation of 7 of the 11 index bits places 800 window words in eight 128-word banks without a shared location.
     - medium
     - Bank (w + 3 l) mod 8 at address {candidate, edge, slot}, computed combinationally ahead of the macro.
     - window-bank mapping unit test over every strip position, unit size and lane count, seen to fail on a bad mapping
   * - R6
     - With a registered ready and a synchronous reset, a beat offered on the reset edge is taken while the skid buffer is cleared and is lost. A bank whose clock gate opens only on its load strobe is never reset.
     - high
     - Every ready and valid output is gated by the asynchronously asserted reset. Every functional clock gate is open during reset.
     - bench core_reset and ctl_reset runs with a beat offered on the reset edge and an access in the first cycle after
   * - R7
     - A core reset alone at template beat 30 of 64 makes the remaining beats the next unit's template, and later syntax words bind to the wrong unit.
     - high
     - The core reset also resets the link partners. Links are framed, and a framing error halts the block until the core reset (see S2).
     - bench core_reset and framing runs
   * - R8
     - A one-cycle unit-done pulse launched on an even core edge is never seen by ``csr``, so after 100 short units the counter reads about 50.
     - high
     - Counters and sticky flags live in the core domain and are read as levels. Commands are levels sampled at a header.
     - bench short_units run reading UNITS and an error flag over AXI4-Lite
   * - R9
     - The kit's model of fakeram_32x46 ORs each write into the old word, so from unit 5 on the motion is the OR of two units' candidates.
     - medium
     - The project writes plain models of all three macros and names them in the sign-off configuration.
     - every bench run longer than four units checks the motion against the model
   * - R10
     - With 14 um between all macros a window column is 164 um tall in a 172 um core, and the edge-cost block ran under the notch.
     - medium
     - Macros in a column abut. Pin channels are 8 um with hard blockages. Other gaps are zero or at least 14 um. Regions have coordinates.
     - CI floorplan check (orientation, spacing, keep-outs, regions) and the sign-off placement check
   * - R11
     - Without a goal, sign-off would pass a two-cycle window read, and without related clocks the crossings check would report every path between ``csr`` and the core.
     - medium
     - A locked goal on FIGURE window_read_cycles, and ``clk`` and ``ctl_clk`` declared related.
     - workload run (FIGURE window_read_cycles from the unit latency) and the assertion in ``window_read``
   * - R12
     - About 2,500 macro inputs need 50 ps of hold at FF, about five buffers each with the macros on the common tree.
     - medium
     - The macros are clocked about 40 ps ahead of the registers, with their input logic beside their pins.
     - hold-buffer count and FF hold slack in every routed run's record
   * - R13
     - The specification's ceiling of 96,000 cells lets the size check pass up to 144,000.
     - note
     - Kept as a ceiling. The planned size, nearest 48,000 with LANES set, is counted at every synthesis.
     - cell count in runs/ and the README
   * - R14
     - 4096 / LANES understates the six-lane Cost time, which is 64 x 11 = 704 cycles plus the fill.
     - low
     - Corrected. Still within 960.
     - FIGURE unit64_cycles at the chosen LANES
   * - S1
     - Rounding a 10-bit stream to 8 bits can make two candidates' costs equal, so the tie goes to the lower slot while the encoder ranked the other one first, and the signaled index picks the wrong motion.
     - high
     - The block serves 8-bit video only. The specification says so, and the integration notes say that a 10-bit stream must not be reordered by it.
     - specification, Sample depth
   * - S2
     - After one lost syntax word, every later word mismatches until one with the same four sequence bits binds to the wrong unit. The reference stream marks candidate ends but not unit starts, so discarding to the next unit start cannot be built.
     - high
     - Any framing or sequence error sets its sticky flag and halts the block, with every ready low and no new blend beat, until the core reset restarts all partners together.
     - bench framing run, one case for each rule
   * - S3
     - ``ctl_rst_n`` asserted just before a ``ctl_clk`` edge reaches the data and clock-gate enables of the ``csr`` registers asynchronously, and a unit starting then samples a configuration that was never written.
     - medium
     - The synchronizer's output passes through two flip-flops without asynchronous reset before it is used as a register reset or clock-gate enable, and the port valids and readies enter ``csr`` and the core qualified by that delayed reset alone. The synchronizer's output gates only the port outputs. Ports open only when both are released.
     - four-state check (``make xcheck``): a control reset racing a CTRL write while a header reaches the candidate intake, with the delay flip-flop resolving either way, which ``make check-bad-inputs`` sees fail on tests/faults/ctl_link_inputs.patch; bench ctl_reset run; crossings check of the sign-off command
   * - S4
     - Address registers in front of the clocked macros add one cycle to the window read (two in all) and two to the selection (six in all).
     - high
     - Window, result and candidate store addresses drive the macro pins straight from the preceding logic, so the macro's own input register is the address register. Both latencies are stated edge by edge in the specification.
     - FIGURE window_read_cycles and FIGURE select_cycles in the workload run
   * - F1
     - The rank channel has 5,708 um2 of rows once the tap halos beside the columns and the stores are taken off, not the 6,280 um2 of the plan. At the placement density of 0.62 and with one site of padding on each side of a cell it fills, and ``split_rank`` spills west past the west column: 894 of its 967 um2 of named registers lie in the loader area (fp-south). Its nets from ``sort_net`` then cross a column again, the cause of the setup miss in signoff-2.
     - high
     - The setup miss at global route fell from -279 ps to -41 ps before repair even so (fp-south), and the routed block meets setup at SS after extraction with no negative slack (route-3), so the spill costs no timing and the channel is left as it is.
     - route-3, signoff-5
   * - F2
     - The channel is closed on all sides for rows and for M1 to M4, apart from a 4.9 um neck at x 171 to 176 um below the notch and the two 6.5 um column gaps, which carry wires only. Every net between the channel and the rest of the core crosses a column on M5 to M7 or passes the neck or a gap.
     - medium
     - Accepted. Global route shows no overflow there (fp-south), and the crossings are counted in its congestion report.
     - fp-south congestion report, route-3
   * - F3
     - The candidate store's 46-bit write data comes from ``cand_write_data`` registers in the loader area, 165 um from its pins through two buffers, and the write enable of an east edge-cost store comes from a register 191 um away. These macros are clocked 37 to 59 ps early at SS, which these paths lose.
     - medium
     - No change to the frozen RTL. The paths have one cycle of 909 ps and meet with 27 ps or more at global route. The setup report of every routed run lists them if they bind.
     - route-3 path report
   * - F4
     - The macros' clock lead after the tree ranges from 24.0 to 58.8 ps at SS and from 5.4 to 33.4 ps at FF, not the planned 40 ps. The worst macro input hold is 4.9 ps.
     - low
     - The range is stated. Hold at the macro pins is met at every corner.
     - macro_clock.rpt of each tree run, sign-off hold
   * - F5
     - Static IR drop could not be estimated from the placed database: the grid solver with the technology LEF's resistances gave figures above 100%.
     - low
     - The drop is judged by the sign-off run on the routed block. The candidate store, which measured 3.24% on VSS at the east edge, now stands under an M7 to M9 strap in the channel, and the worst drop there is 1.27% on VDD and 1.19% on VSS (estimates).
     - sign-off ir check of signoff-5
   * - G1
     - A new mapping at 833 ps moves the frozen outline. The floorplan derived the die from the synthesized cell area at 52% utilization, rounded to whole rows and sites, and the die-area goal (46,400 to 46,450 um2) fits only the present 623 rows: about 1% more cell area gives 624 rows and 46,589 um2, which fails the goal at both grades and moves the pins.
     - high
     - The floorplan takes release 1.2's die and core polygons as fixed figures and reports the utilization they give. The floorplan check judges the die and core polygons against the frozen outline, and its utilization band stays.
     - the die-area goal in both configurations' sign-off; ``outline/die`` and ``outline/core`` in the floorplan check; the pin table and the LEF's outline and pins compared with release 1.2's in release-2.0
   * - G2
     - The template inputs miss at 833 ps. The port delays are fixed in picoseconds, so each port path loses 76 ps: release 1.2's ``tmpl`` inputs go from +54.1 to about -21.9 ps at SS, ``ref`` to +11.5 and ``blend_ready`` to +10.0. These paths run from a fixed pin into a register or a skid buffer's clock-gate enable, which neither mapping nor a pipeline stage reaches.
     - high
     - The port classes are in the grade's budget table and are repaired at placement and in the later repairs (registers and gates against their pins, sized input buffers); the gate enable's RTL changes only if that cannot close them.
     - port slack by interface at SS and FF in grade-1 and in every placed and routed record of the grade
   * - G3
     - The shift SDC breaks the grade's reset bound. The grade's ``max_delay_ns = 0.833`` bounds the longest maximum delay in every mode, and the shift SDC bounded the resets at 909 ps, so the grade's constraints check fails in shift mode.
     - medium
     - Each mode has one SDC for both grades. The core period and the reset bound come from the mode variable ``CORE_PERIOD_PS``, which each sign-off configuration sets and the flow passes in its environment.
     - the constraints checks of ``gpmr_1200`` in both modes in release-2.0; ``scripts/check_grades.py`` in CI and in ``make signoff``
   * - G4
     - The crossing and control-clock budgets were missing. Paths between ``clk`` and ``ctl_clk`` carry 47 ps of setup uncertainty, so they get 786 ps, and paths inside ``ctl_clk`` lose 152 ps, not 76. A rule of "within 76 ps of the worst at 909 ps" would miss a control path at +120 ps that ends at -32 ps.
     - low
     - Both rows are in the grade's budget table, and the population to work on is every endpoint below +10 ps when release 1.2's routed database is timed at 833 ps, by clock group and class.
     - grade-1: release 1.2's routed database timed at 833 ps by clock group and class, at SS, TT and FF in both modes
   * - P1
     - The gate's enable budget was understated and judged before the gate's timing exists. The plan allowed 20 to 40 ps for the gate and left the cone about 711 ps at 833 ps. Into a 25 fF macro clock pin at SS, ICGx4 and ICGx5 take 44 to 52 ps and need 40 to 44 ps of enable setup, the DC variants need 70 to 87 ps of setup and an RVT gate takes 88 to 110 ps, so the cone has about 670 ps. With ideal clocks at placement, a window-bank enable cone at +30 ps there ends at about -40 to -60 ps after the tree, too late to fall back on registering the enables a cycle early.
     - high
     - The gate is ICGx4 or ICGx5, LVT or SLVT, named in ``flow/settings/macro_gates.tcl``. The tree stage picks among those four sizes, and no later repair or swap touches the gate. Placement puts each gate beside its macro's clock pin and gives the gate's clock pin a latency of minus the macro lead and the gate delay (-88 ps), so each cone is timed on its real capture edge.
     - the enable cones as classes of their own in the placed and routed timing records (``build/flow/place/macro_enables.rpt``, ``make timing-classes``)
   * - P2
     - A window read enabled more banks than its samples use, and the planned check could not see it. Release 2.0's decode enabled both words of each line, four banks at six lanes, whatever the shift, while a read whose shift s mod 8 is 0 or 1 lies in one word of each line. The 16-to-1 select hides the extra banks, and a check that every macro edge comes with ``ce`` holds for any decode, because the gate's enable and ``ce_in`` are one net.
     - medium
     - The specification defines each macro's access cycles. A read enables only the banks of the words that its samples lie in, two or four at six lanes, decoded into ``step_banks``. An assertion in ``window_read`` compares ``window_read_enable`` with the banks of the sampled words, computed on the sample ring apart from the decode.
     - that assertion in every bench run, seen to fail on ``tests/faults/window_read_all_words.patch`` (the old decode) in ``make check-bad-inputs``; the window banks' duty in the power record
   * - P3
     - A core reset in mid-traffic still clocks macros. With ``rst_n`` falling 300 ps after edge N, the enables decoded at edge N are held in the gates' latches and banks take edge N + 1, and the registers that form ``ce`` reset only when the delayed reset reaches them, so a statement that no macro is clocked in reset fails the mid-traffic reset test. A reset term in the enable would put an untimed edge on the ICG enable and can cut a pulse short.
     - medium
     - The enables take no reset term. The specification states the edges after ``rst_n`` falls on which a macro can still be clocked (1 to 3), while no port accepts a transfer, and that no macro is clocked from then on until the first access after the release.
     - the bench's mid-traffic reset runs (core_reset, framing) checked against that statement
   * - P4
     - Small units raise the duty of the rank side. In sustained 8 x 8 traffic a unit takes 160 cycles, and the result store and each ranked edge-cost store take up to 65 accesses a unit (41%), so the gated clocks draw about as much at 8 x 8 as at 64 x 64, not less as the plan had it.
     - medium
     - The plan gives each macro kind's duty at 64 x 64 and at 8 x 8. The power record gives the duty of every macro kind from the sign-off activity together with the workload's unit mix, so that the saving is judged on the workload that the locked bench carries.
     - the power record's duty table and unit mix: run power-1 before the change, release 3.0's sign-off after
   * - P5
     - The gates' test enable had no test. The bench holds ``scan_en`` at 0, the macros are outside the chains, and sign-off's mutant analysis sets aside a mutant that shows only when a test pin rises, so a macro gate with its test enable tied to 0 passes every check.
     - medium
     - The scan shift simulation checks a clock pulse at every macro's clock pin on every shift cycle.
     - that check, seen to fail on a netlist with one gate's test enable tied low, in ``make check-bad-inputs``

The tests of P1 to P5 ran as follows on release 3.0 (commit 0c362aa, whose database the working build of the same flow inputs made first):

* P1: placement timed the enable cones with the gates' clock pins at -88 ps: +158.4 ps at worst (the candidate store) and +273.7 ps for the window banks, with ideal clocks. On the final database with sign-off's extraction at 833 ps (``make timing-classes``) the worst enable setup at SS is +187.6 ps (the edge-cost stores) and +227.0 ps for the window banks, and the worst enable hold at FF +105.0 ps, so no enable had to be registered a cycle early. The gates' 51 ps into a macro pin leaves 12 of the 24 macros short of the 40 ps lead (run cts-7).
* P2: the assertion held in every bench run of both sign-off configurations (run release-3.0), and ``make check-bad-inputs`` saw it fail on ``tests/faults/window_read_all_words.patch``. The window banks' duty fell from 0.285 to 0.257 on the workload, and their bank-cycles in the sign-off activity equal the count of the new decode exactly (run power-2).
* P3: ``make test-reset-clocks`` runs the locked bench's core_reset and framing tests with a monitor bound to the 24 macro clock pins: 3 and 16 core resets, with 30 and 19 macro edges on edges 1 to 3 and none from edge 4 to the release. It runs in CI and fails on ``tests/faults/macro_clock_in_reset.patch``, which holds the result store's enable high through a reset, in ``make check-bad-inputs``.
* P4: runs power-1 and power-2 give every macro's duty before and after with the workload's unit mix. The workload holds only 64 x 64 units, so the higher rank-side duty of small units is not exercised. By the plan's arithmetic it would add about 3 mW at 833 ps.
* P5: the scan shift simulation counted one clock pulse at each of the 24 macro clock pins on each of 1,151 shift cycles on the final netlist (run release-3.0), and ``make check-bad-inputs`` saw it fail on a netlist with the test enable of window bank 3's gate tied low.
