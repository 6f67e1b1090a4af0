=========================================================
Run 12: top sign-off with the grid's cut pitch (16:00)
=========================================================

Run 09 failed only ``drc``: 30,203 V6 spacing markers in the top grid's via arrays. The rails' stacked vias from M2
up to the M7 straps had V6 cuts 34 nm apart, against the 45 nm that the deck wants. ``flow/power_grid_top.tcl`` now
gives that connection a cut pitch of 0.078 um, as the slices' M6-to-M7 connection already had (commit ``ef19849``).
The top was laid out again from its floorplan on the same synthesized netlist and slice views (10 minutes), the
supply bump table came out unchanged, and a whole run followed (``make signoff-tub SIGNOFF_JOBS=8``, 57 minutes,
``--record``).

Verdict: SIGNOFF FAIL, 27 checks passed, two failed.

- ``drc``: no marker of V6.S.1-2-3 is left; the only failing item is the pending row for it, which nothing fails
  under any more, so the row is removed. The deck ran on 337 of the die's 1,682 windows.
- ``slack``: hold in shift at FF, -3.3 ps, at 22 of 18,046 endpoints (35.7 ps in all), from link inputs to the link
  merge's input registers (``lnk_h2d_rsp_valid[0]`` to ``response_in_valid[0]``, then ``lnk_h2d_req_addr``,
  ``lnk_h2d_req_uqid``). In shift these inputs have 0 ps at the earliest after the edge of ``tclk_g0``; the flow's
  constraints gave them only their function-mode timing on ``clk``, so its hold repair never saw them in shift.
  Run 09's layout met them by 11 ps, this one's placement did not.

Other figures: setup +27.2 ps (SS), IR and clocks pass, mutants pass, LVS passes, levels passes.

Next: the flow's constraints get the shift-mode minimum input delay of the fabric and link inputs on ``tclk_g0``, so
that the flow repairs their hold; then a new layout of the top and a whole run.
