=======================================================
Two-position block rebuilt after the derivative's edits
=======================================================

The one-position derivative changes shared files: the package gains the
define and two buffer constants, the buffer wrapper takes its width from
them, the buffer gains a branch under the define, synthesis reads defines
from a variable, the Makefile's level names and target files become variables,
and the script that points a patched copy at its files takes a list of design
files. Each change keeps the two-position elaboration and settings as they
were, and this run shows it: both two-position levels and release 1.3's change
were rebuilt from a clean clone and matched release 1.4.

Run
===

A clean clone of commit c2ece4c, with an empty build folder and home and CI's
environment, ran ``make tile top eco-synth eco-layout``, ``make check-base``
and ``make eco-routed`` at 8 threads, beside the derivative's layouts. Every
stage ran from synthesis, since the synthesis script and the stamps' variable
lists had changed. The whole run took 29.5 minutes.

The synthesized netlists of both levels are byte for byte those of release
1.4's clean clone (commit 497ceab). Both routed DEFs matched the digests of
runs/base.sha256, in eco-layout's own check and again in ``make check-base``:

.. code-block:: text

   dbp_tile/results/6_final.def: OK
   dbp_top/results/6_final.def: OK

``make compare-gds GDS_REFERENCE=`` the build of release 1.4's clean clone
found no difference at either level:

.. code-block:: text

   236 cells compared on 36 layers, 0 differ
   GDS XOR: no difference
   293 cells compared on 47 layers, 0 differ
   GDS XOR: no difference

Release 1.3's change
====================

The change's stage ran on the rebuilt top, and sign-off judged it with
signoff/dbp_top_1_3.toml (``make eco-routed``: logic, frozen, layout and slack
checks). Its frozen check passed with release 1.4's figures, and so did every
other check of the run:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 105 s
   PASS  slack        42 of 42 items passed, 106 s
   PASS  frozen       8 of 8 items passed, 139 s
           note: clock_tree: frozen.except allows 1 changes
   PASS  routing      6 of 6 items passed, 409 s
   figures: ... setup_slack_ns=0.030857 hold_slack_ns=0.014598 timed_endpoints=16970
   SIGNOFF PARTIAL dbp_top_1_3 (not signed off): 12 passed; not run: lock, design, bench, ...

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - This run
   * - Cells added, removed, moved, resized
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets routed again
     - 39
     - 39
   * - Setup at SS / hold at FF (sign-off)
     - +30.9 / +14.6 ps
     - +30.857 / +14.598 ps
   * - Timed endpoints
     - 16,970
     - 16,970

The commits after c2ece4c change no file that a stage of the two-position
levels hashes: they add the derivative's flow configurations, benches,
records and documents, CI's parallel run in the Makefile and rows of the
project's own in signoff/pending.

Not run here: the whole sign-off of both levels, the bench, mutants and
coverage of the patched sources, and the project's own checks, since the
layouts and sources they judge are those of release 1.4 byte for byte.
