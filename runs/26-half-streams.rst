======================================================================
Run 26: six data places for the half streams, and idle power over 15%
======================================================================

The Throughput rule of the Interface allows one slice up to half of the lines. Run 25 measured half streams only
in a harness. As bench cases (four streams in the capacity run: half of the lines in slice 3 and in slice 7, with the
host answering after 5 and after 3 cycles, so that the block sees each answer 6 or 4 cycles after its request), they
failed on run 25's RTL: slice 3 took and wrote back 998 lines per 1,000 cycles at 6 cycles and 997 at 4, and slice 7
991 at 4, against 1,000. Run 25's harness had read 1,000 for half to slice 3; it was not kept, so the difference
was not traced further.

Cause and mend
==============

A count of slice 3's data-store port over the two windows of its half stream (an experiment's monitor, not part of
the bench) found 998 line writes, 998 write-back reads and 4 cycles in which a write-back read waited with all five
data-lane messages reserved and no grant back. At half of the lines the port is busy in every cycle, so each of
those cycles is a line lost. Five places just cover the round trip from request to grant in column 3 (about ten
cycles) at one message every other cycle; a grant that the row's data lane gives to another slice first, which the
other slices' share of the stream asks for now and then, leaves the queue full.

The data store now holds six data-lane messages (``rtl/tub_data_store.sv``; 525 more flops, 89 more inferred clock
gates in each slice). Every stream of the bench case then meets its floor:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Stream, lines per 1,000 cycles each way (cycles 3,000 to 5,000)
     - five places (run 25's RTL)
     - six places
   * - half in slice 3, answers seen after 6 cycles
     - 998, 998
     - 1,000, 1,000
   * - half in slice 7, after 6
     - 1,000, 1,000
     - 1,000, 1,000
   * - half in slice 3, after 4
     - 997, 997
     - 1,000, 1,000
   * - half in slice 7, after 4
     - 991, 991 (990 written back in the second window)
     - 1,000, 1,000

A sweep outside the bench put the hot slice in each of the eight slices, with the block seeing each answer 3 to 7
cycles after its request: with six places every stream read 1,000. With five places (swept at 3, 4 and 6 cycles)
only slice 3 at 4 and 6 cycles and slice 7 at 4 cycles fell short, as above. The bench case (``+test=egress_rate`` alone, and in the capacity run) fails on the RTL of
``c74ad46`` and passes on this run's. Design review row 29 records the fault.

Layout
======

Both levels were laid out again from the new RTL. The first layout (the flow of run 25) closed in the flow but
failed two checks:

- The slice's sign-off slack read -6.2 ps at three egress data inputs (``egress_in_data_data[369]`` and ``[428]`` to
  the egress hop), where the flow read +10.0 ps. Each path is a port buffer and two INVx1 from setup repair, whose
  delays sign-off read 4 to 8% longer than the flow. The slice's last setup repair now aims at 25 ps
  (``eco_setup_margin``) and its leakage recovery keeps 25 ps (``leakage_setup_margin``). Its ECO reached 18.3 ps.
- Flat timing read hold -16.7 ps in shift at FF at the chain heads of slice 5 (scan inputs 40 to 47, on
  ``tclk_g3``). The top's flow timed those inputs against ``clk`` alone (+66.9 ps at FF), while in shift the tester
  drives them at ``tclk_g0``'s mean arrival and group 3's tree reaches slice 5 about 107 ps after that mean. The
  top's flow now repairs the scan inputs of the chains on ``tclk_g1`` to ``tclk_g3`` 90 ps ahead of their budget
  (``constraints/tub_flow.sdc``); one constraint file cannot give the tester's latency at each corner in a session
  with several corners loaded. The repair added about one HB3 cell a port.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Figure
     - tub_slice
     - run 25
     - tub
     - run 25
   * - Placed standard cells (``make cell-census``)
     - 41,107
     - 40,500
     - 26,192
     - 26,871
   * - Standard-cell area (um2)
     - 6,708.0
     - 6,457.3
     - 3,592.0
     - 3,660.2
   * - Utilization after the scan swap, at placement, routed
     - 58.7%, 60.2%, 63.7%
     - 57.4%, 58.8%, 62.1%
     - 
     - 
   * - Flow's last setup and hold (ps)
     - +18.3, +3.0
     - +10.0, +3.0
     - +44.3, +3.2
     - +47.3, +1.6

Sign-off and own checks
=======================

``make signoff SIGNOFF_JOBS=10`` on the tree of ``727f75c``, with the layouts already built: the whole sign-off run
of the slice, then of the top, with ``--record``, and ``make checks`` beside them. Both sign-off runs pass; the own
check idle-power fails, so ``make signoff`` fails.

.. code-block:: text

   SIGNOFF PASS tub_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tub: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   idle-power FAIL: idle standard-cell power is 15.1% of full load at SS (limit 15%, leakage included), 11.0% at TT;
   over the limit at SS

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 26
     - Run 25
   * - Slice setup, hold (sign-off)
     - +14.3 ps, +1.4 ps (FF)
     - +2.6 ps, +1.9 ps
   * - Top setup, hold (sign-off)
     - +25.1 ps, +2.7 ps (FF)
     - +15.3 ps, +2.1 ps (slack and electrical alone)
   * - Flat timing: setup, hold, core skew
     - +25.1 ps, +2.9 ps (FF, every mode), 68.2 ps over 75,956 registers
     - +10.8 ps, +3.3 ps, 60.3 ps
   * - Slice, top power at full load (sign-off)
     - 11.53 mW, 99.79 mW
     - 11.42 mW, not measured
   * - Idle against full load (SS, TT)
     - 15.1%, 11.0% (over the 15% limit)
     - 14.1%, 10.5%
   * - IR drop in function, slice + top
     - 0.242% + 1.384% = 1.626%
     - 0.283% + 1.560% = 1.843%
   * - IR drop in shift, slice + top
     - 0.058% + 0.897% = 0.954%
     - 0.062% + 1.096% = 1.158%
   * - Sign-off ir at the top (worst rail)
     - 1.104%
     - 1.150%
   * - Mutants caught (all, control): slice, top
     - 96.7%, 85.0%; 90.0%, 95.0%
     - 96.7%, 85.0%; not finished
   * - Line and branch coverage: slice, top
     - 99.6%, 99.6%; 99.6%, 98.4%
     - 99.6%, 99.6%; 99.6%, 98.4% (CI)
   * - SLVT share, slice and top
     - 1.4%, 0.4%
     - 0.9%, 0.3%
   * - Egress streams (bench run capacity)
     - slice 7 alone 497 to 503; a third, a quarter and half 1,000
     - 500 to 501; a third and a quarter 1,000

Scan shift and the scan map passed at both levels, the reset X run passed, and the four equivalence proofs of the
routed netlists were EQUIVALENT. The mutant survivors are those listed in Verification, Bench runs: in the slice the
clock mux's shift input, the control gate's hold count and the boundary gate's enable and the egress hop's
DirtyEvict payload reload; in the top the test clock's group 2 phase, the APB reset synchronizer's test-mode bypass
and a slice's control gate hold count.

Idle power
==========

Idle power at SS rose from 14.1% to 15.1% of full load (6.257 mW against 41.378 mW; 5.679 against 40.169 in run 25).
In idle the slices draw 4.550 mW (3.986), the top 1.708 mW (1.693). The clock network draws 3.662 mW (3.310): each
slice has 89 more clock gates, whose clock pins and the tree above them run in idle. Standard-cell leakage with the
SRAMs' is 4.081 mW (3.780), of which the slice's leakage floor of 25 ps holds part.

Measured on this run's slice (``report_power`` at SS, standard cells only, from the same ECO database) and top:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Leakage recovery
     - leakage, uW
     - cells R / L / SL
   * - slice, floor 10 ps
     - 177.9
     - 37,867 / 2,709 / 511
   * - slice, floor 18 ps
     - 181.4
     - 37,719 / 2,811 / 557
   * - slice, floor 25 ps (this run)
     - 189.4
     - 37,424 / 3,069 / 594
   * - slice, 10 ps with 25 ps on paths from input ports
     - not measured
     - 37,460 / 3,023 / 604
   * - top, floor 30 ps
     - 72.9
     - 25,152 / 847 / 71
   * - top, floor 50 ps (this run)
     - 76.0
     - 25,048 / 929 / 93

Bringing idle under 15% needs about 59 uW less at SS. A floor of 10 ps in every slice would give 92 uW (about
14.93%), but that is the floor at which sign-off read -6.2 ps at the egress data inputs; the slice's near-critical
paths are nearly all from input ports, so a higher floor on port paths alone keeps almost the same cells. The top's
floor moves 3 uW. A power report of the idle run's activity at SS, by instance of the top, puts 1.083 mW in the top's
634 clock buffers and 367 uW in 486 top flops that are clocked in idle without a gate: valid, credit and grant
pipelines of the link merge (259 uW over the merge) and the distributor (128 uW), each about 1 uW a flop. Some of them
carry the idle run's snoop, one every eight cycles, so a gate would not stop them all; how much gating those
pipelines would save was not measured.

Fewer, larger clock gates in the slice were tried once, after the sign-off runs, on a slice that was not signed
off: synthesis with at most 32 register bits behind an inferred gate gave 280 inferred gates instead of 1,206 and
39,341 placed cells instead of 41,107, and that slice laid out to a flow setup slack of +7.7 ps, under the 25 ps that
sign-off needs at the egress inputs. With it in every slice of this run's top, idle power read 5.630 mW against
37.469 mW at full load, 15.03% at SS (11.3% at TT): the gates' clock power falls under full load as much as in idle,
so the ratio hardly moves. The ratio needs idle power cut without cutting full load: clock power that runs only in
idle, or leakage.

What failed or went unchecked
=============================

- Idle power at SS is 15.1%, over the 15% limit (and the 14.0% kept as margin); ``make checks`` and ``make signoff``
  fail on it.
- The slice's 54% utilization target is missed (60.2% at placement), as listed in ``signoff/pending``.
- The first layout of this run failed the slice's sign-off slack and the flat shift hold (above); its figures were
  replaced by the second layout's.
- Run 25's top sign-off run, started again on run 25's layouts, was stopped when this run replaced them, before its
  drc and mutant checks; run 25 has no top verdict.
- The flow's setup margin against sign-off is read, not derived: the 16 ps that sign-off read worse at the egress
  data inputs was not traced to its source in extraction or delay calculation.
