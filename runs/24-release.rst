=====================
Run 24: release 1.1
=====================

A clean clone of commit ``d7b93b2`` with an empty build folder (a new folder under ``/var/cache`` as ``build/``),
then ``make signoff SIGNOFF_JOBS=8 SIGNOFF_FLAGS=--release``: synthesis and layout of both levels from the RTL, the
release sign-off run of the slice and then of the top, and ``make checks`` beside them on the same layouts. The
release run judges every figure in ``runs/signoff.csv`` (run 23) and fails on any open item.

The rebuilt layouts are the layouts of run 23: the final netlists, DEFs and SPEFs of both levels have the same
checksums as those that run 23 signed off.

.. code-block:: text

   SIGNOFF PASS tub_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tub: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   make signoff: exit 0 after 6,019 s

The record check passed at both levels (22 and 23 items), so every recorded figure lies within its band of run
23's. The own checks passed with run 23's figures: scan shift and scan map at both levels, reset X, the SLVT share
(0.7% and 0.4%), flat timing in function, shift and capture (+10.6 ps setup, +3.0 ps hold at FF, 77.9 ps skew),
idle power (13.4% at SS, 10.1% at TT), function IR (2.091% summed) and shift IR (0.976%), and the four equivalence
proofs of the routed netlists, each EQUIVALENT.

The sign-off command's lock check has nothing to judge in a clone outside the project's own folder, so it stands
as not applicable in this run; it passed in the project's folder in run 23, with the testbench in the locked set.
