====================================================================
Runs 13 to 15: closing the top's hold in shift and its host paths
====================================================================

Run 12 left one failing check at the top, ``slack``: hold in shift at FF, -3.3 ps at link inputs. These runs close
it on the frozen RTL, the same synthesized netlist and the same slice views as run 12.

Run 13: shift-mode hold in the flow's constraints (16:55)
=========================================================

``constraints/tub_flow.sdc`` now gives the fabric and link inputs the shift mode's earliest arrival, 0 ps after the
edge of ``tclk_g0`` at its mean arrival, beside their function-mode timing on ``clk``, so that the flow's hold repair
sees them in shift. Only the minimum is given: a first try with the maximum too put the ``rst_n`` paths to the valid
outputs under both the 1,250 ps output budget and the one-period bound, 600 ps short at global placement, which the
shift mode does not ask.

A new layout of the top followed, and ``signoff run --only slack`` on it: hold in shift met (+5.1 ps at FF), but
setup missed by 33.7 ps at SS at 54 endpoints, all on the link merge's host register (``host_snp_*``,
``host_rsp_*``) to the host pins of slices 0 and 4. The register stands at the east end of the centre channel and
these pins at the west end of the die: about 770 ps of buffered wire after a launch at 646 ps, behind the clock gate
that synthesis gave the register. Run 12's layout met the same paths by 27 ps; the flow's own extraction read them
at -12.6 ps here, 21 ps better than sign-off.

Trials that were not kept
-------------------------

- The host register held in the centre channel nearer the slices' host pins, at x = 260 um and then x = 360 um,
  all 109 flops on one spot: global routing overflowed around the spot (up to 145% of the tracks near
  (358, 148) um at x = 360).
- The same at x = 360 um, spread over 40 by 9 um on every third row: global routing passed, detailed routing left 29
  shorts in the centre channel after three rounds, at x = 261 to 274 um (beside the clock root) and 381 um.
- Clock gates on the top's idle registers (coordinator votes and settle line, event counters and snapshot, link
  queue counts, credit counters; on branch ``idle-gates``): the bench passes, but the laid-out top missed setup by
  196 ps after the ECO on the same host paths, the register having landed in the north-east margin; held at the
  channel's east end it overflowed global routing. Its idle power is given below.

Run 14: two ECO rounds with a higher margin (18:00)
===================================================

The ECO stage (``flow/eco.tcl``) now repeats its round (repair on the extracted wires, incremental route, fill,
extraction) until setup at the slow corner reaches the ECO's own margin of 35 ps or the rounds run out. With two
rounds the flow read -1.2 ps after the first and +8.3 ps after the second; ``signoff run --only slack`` then read
setup -0.48 ps at SS at two endpoints (``host_snp_addr[12]`` to slice 0) and hold +5.6 ps.

Run 15: three ECO rounds and the whole run
==========================================

With three rounds the flow read -1.2, +8.3 and +35.7 ps after each (the third changed five cells), and
``signoff run --only slack`` read setup +39.8 ps at SS and hold +5.6 ps. The layout was then taken through a whole
run (``make signoff-tub SIGNOFF_JOBS=8``, ``--record``), on the slice of run 08.

Verdict: **SIGNOFF PASS**, 29 checks passed (frozen, antenna, rebuilt, faults and record not applicable), in 75
minutes with the own checks running beside it. Excerpt of the run's summary::

    PASS  slack        63 of 63 items passed, 1148 s
    PASS  lvs          7 of 7 items passed, 1137 s
    PASS  ir           2 of 2 items passed, 2100 s
    PASS  clocks       30 of 30 items passed, 2304 s
    PASS  mutants      2 of 2 items passed, 3326 s
    PASS  drc          3 of 3 items passed, 4481 s
            note: the deck ran on 337 of the die's 1682 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS tub: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12
     - Run 15
   * - Worst setup, SS (ps)
     - +27.2
     - +39.8
   * - Worst hold (ps)
     - -3.3 (shift, FF)
     - +5.6 (shift, FF); +9.6 in function at FF
   * - Top clock skew (ps)
     - \-
     - 33.9
   * - IR drop, workload window, from bumps 50 um apart
     - \-
     - 1.42%
   * - DRC markers judged
     - 0 (pending row left over)
     - 0
   * - Standard-cell area (um2), placed cells
     - 4,305
     - 4,347, 38,562
   * - Mutants, all and control
     - pass
     - 93.3% and 90.0%; pass
   * - Lines and branches covered
     - \-
     - 99.6% and 98.5%

Layout picture: ``doc/images/tub.png``, made from this layout by ``make images``.

Own checks on this layout
=========================

``make checks`` on the slice of run 08 and the top of run 15 (19:05):

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Limit
     - Result
   * - Flat timing, func
     - setup +66.0 ps at SS; hold -9.5 ps at FF, 20 endpoints, all link inputs to the link merge's input registers
     - slack >= 0
     - fail
   * - Core skew through the hierarchy
     - 75.7 ps over 64,274 registers (4,106 top, 60,168 in slices), SS
     - 100 ps
     - pass
   * - Scan shift, slice and top
     - 8 and 68 chains, 7,529 and 77,727 bits compared, 0 wrong, ``tclk_phase`` right at every edge
     - 0 wrong
     - pass
   * - Scan map
     - 7,519 and 64,325 scan cells with chain, position and place
     - matches the netlist
     - pass
   * - Reset X
     - 0 of 9 control outputs unknown after both resets
     - 0
     - pass
   * - SLVT share
     - slice 4.1%, top 8.7%
     - 35%
     - pass
   * - Shift IR at 1.25 times
     - slice 0.072%, top 1.160%
     - 0.4%, 2.0%
     - pass
   * - Idle power
     - 18.0% at TT (idle 8.995 mW: slices 5.415, top 3.580; full load 50.05 mW), 24.0% at SS
     - 15%
     - fail

The flat hold miss is on the same link inputs whose shift hold run 13 repaired, now in function at FF. Flat timing
sets the port budgets against the mean clock arrival over every register of both levels (299 ps at FF, a slice
register), while sign-off at the top takes the mean over the top's own registers and the slices' views (332 ps): the
input data is 33 ps earlier in the flat run, and the flow repaired hold to 10 ps against sign-off's reference.
Sign-off passes these paths (+5.6 ps at worst in every mode). Which reference the specification's port budget means
at the top is not settled here; the miss stays listed.

Idle power with the top's gates (branch ``idle-gates``)
=======================================================

The trial RTL of run 13's list, laid out without closing timing (setup -196 ps), gives at TT an idle of 7.657 mW
(slices 5.415, top 2.243) against a full load of 49.25 mW: 15.5%, against 18.0% on the frozen RTL. The top's idle
power falls by 1.34 mW; the slices, 14.1% alone, need their always-on branches gated as well to reach 15%.

Next
====

Close the top with the gates of ``idle-gates``, using the ECO rounds of run 15; gate the slices' snoop-path and
host-response registers; settle the port reference of the flat timing check.

Not run here: the shift after a capture in the scan shift simulation.
