Releases
========

A release is recorded by a sign-off run with ``--record`` and judged by a run with ``--release``
on its release commit, in the same checkout and build. The runs are rows of the runs table (Runs),
and times are given where the run kept them.

=======  ===========  ==============================  ====================================
release  commit       record run                      release run
=======  ===========  ==============================  ====================================
1.3.3    ``b021496``  run 50, 130 minutes, every      run 51, 111 minutes
                      level from an empty build
1.3.2    ``306ff14``  run 47, 115 minutes, every      run 48, 102 minutes
                      level from an empty build
1.3.1    ``08b8790``  run 43, the grade top alone     run 44, 89 minutes, the grade top by
                                                      hand 10 minutes
1.3      ``fd33bc1``  run 41, 121 minutes             run 42, 87 minutes, the grade top by
                                                      hand 17 minutes
1.2      ``0a29c3a``  run 30, 99 minutes              run 31, 79 minutes
1.1      ``3cba664``  run 18                          on run 18's build
1.0.1    ``66e77bf``  run 13                          on run 13's build
=======  ===========  ==============================  ====================================

Release 1.3.3
-------------

Release 1.3.3 is commit ``b021496``. It mends two faults of the register port in the top (runs
record Register port across resets): a core reset no longer clears the core's acknowledge while
its request is held, in every revision and the grade, and in m1 and the grade a register-port
reset alone keeps MODE, in the RTL and in the metal change. The four tops are laid out again from
the mended RTL, and the detailed-route stage rips up and reroutes the nets that the router leaves
in violation (one round on the grade top). The partitions, the floorplans and the limits are
unchanged.

Run 50 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``cfd59ce`` and an
empty build (130 minutes): all ten levels at SIGNOFF PASS and every own check passed, with the
partitions' figures of release 1.3.2 and new figures for the tops (setup at SS +19.7, +28.3, +4.6
and +18.9 ps for base, final, m1 and grade). Commit ``b021496`` adds its figures
(``runs/signoff.csv``).

Run 51 is the release run, ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` on ``b021496`` in the
same checkout and build (111 minutes, no layout rebuilt): all ten levels at SIGNOFF PASS under the
release bars, every record check passed, and every own check of both revisions, of m1 and of the
grade passed, the benches on unmended RTL among them. ``make handoff`` wrote every level's views
from that build.

Release 1.3.2
-------------

Release 1.3.2 is commit ``306ff14``. It signs off the 1000 MHz grade at every level. The grade's
levels add the vector case ``mask`` to the locked bench (``eco/g1000/bench.patch``, additions
only, held so by ``check-bench-patch-1000``), and the bank's mutants come to 28 of 30 with the
three producer-mask survivors caught, so ``signoff/pending`` is empty. The grade top's clock ECO
measures the partitions' register offsets in the same build and adds LVT buffers (runs record
Speed grade 1000 MHz, section Release 1.3.2). The 900 MHz levels, the grade's RTL, floorplans and
limits are unchanged.

Run 47 is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of ``167f3f2`` and
an empty build (115 minutes): all ten levels at SIGNOFF PASS and every own check passed, with the
figures of release 1.3 but the grade top's (setup +10.0 ps at SS, hold +14.7 ps, 81.29 mW; flat
register pair 84.6 ps at SS and 61.8 ps at FF). Commit ``306ff14`` adds its figures
(``runs/signoff.csv``).

Run 48 is the release run, ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` on ``306ff14`` in
the same checkout and build (102 minutes, no layout rebuilt): all ten levels at SIGNOFF PASS
under the release bars, every record check passed, and every own check of both revisions, of m1
and of the grade passed. ``make handoff`` wrote every level's views from that build.

Release 1.3.1
-------------

Release 1.3.1 is commit ``08b8790``. It finishes the grade's top by a clock ECO on its routed
database (``flow/g1000/clock_eco.tcl``), which evens out the partitions' register clocks and
closes the flat register pair skew of the grade's strip: 85.4 ps at SS against 110.8 ps in release
1.3 (runs record Speed grade 1000 MHz, section Clock ECO of the top). No other level changes.

Run 43 built it in the checkout and build of run 41 and recorded the grade top's figures
(``signoff run signoff/isq_top_1000.toml --record``): setup +14.4 ps at SS, hold +14.7 ps, OPEN on
its pending levels row alone.

Run 44 is the release run on ``08b8790`` in the same checkout and build: ``make -k -j2 signoff
SIGNOFF_FLAGS=--release`` (89 minutes) and the grade top's ``--release`` run by hand, since make
leaves it out when a partition fails (10 minutes). Its verdicts:

* The seven levels of release 1.2 and ``isq_steer_1000``: SIGNOFF PASS under the release bars,
  with their recorded figures.
* ``isq_bank_1000``: SIGNOFF FAIL on its mutants alone (25 of 30).
* ``isq_top_1000``: SIGNOFF FAIL on its levels check alone, which reads the bank's verdict.

Every own check of both revisions, of m1 and of the grade passed, ``check-flat-1000`` included
(setup +9.9 ps at SS, hold +32.9 ps at SS and +12.2 ps at FF, spread 37.8 ps, pair 85.4 ps at SS
and 61.8 ps at FF). ``make handoff`` wrote every level's views from that build, the grade top's
after its clock ECO.

Release 1.3
-----------

Release 1.3 adds the 1000 MHz grade. It is commit ``fd33bc1``.

The record run (run 41) is ``make -k -j2 signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
``21950d8`` (``build/signoff-runs``, 121 minutes), with the ten levels judged one at a time, in
the build of a first record run of ``1412887`` that had rebuilt every level from synthesis.
``21950d8`` changed no input of a layout. The first record run was stopped in the grade bank's
sign-off, whose extra bench (the bank comparison) needed over 45 GB to build. Run 41's verdicts:

* The seven levels of release 1.2: SIGNOFF PASS, with the same figures as in release 1.2.
* ``isq_steer_1000``: SIGNOFF PASS.
* ``isq_bank_1000``: OPEN on its mutants alone, 25 of 30 caught by the locked bench against the
  85% bar.
* ``isq_top_1000``: OPEN on its levels check alone, which reads the bank's verdict.

Both open rows are in ``signoff/pending``. The grade's setup slack at SS is +10.9 ps (bank),
+17.4 ps (steer) and +15.9 ps (top), and its hold slack +10.8, +13.2 and +14.7 ps. Its block
takes 81.29 mW against 62.10 mW in the 900 MHz final revision, and its strip has 186,755 placed
cells against 138,576, most of the growth in the banks' masks. ``make handoff`` wrote the views of
every level of both revisions, of the m1 top and of the grade from run 41's build. Commit
``326a574`` adds the recorded figures (``runs/signoff.csv``), and the commits after ``21950d8``
change no input of a layout or a sign-off run.

The release run (run 42) is ``make -k -j2 signoff SIGNOFF_FLAGS=--release`` on ``fd33bc1`` in the
checkout and build of run 41 (87 minutes, no layout rebuilt). The release bars allow no open item:

* ``isq_bank_1000``: SIGNOFF FAIL on its mutants alone (25 of 30).
* ``isq_top_1000``: left out by make, since its sign-off follows the partitions', and run by hand
  with ``--release`` in the same build (17 minutes). SIGNOFF FAIL on its levels check alone.
* The seven levels of release 1.2 and ``isq_steer_1000``: SIGNOFF PASS under the release bars,
  every record check passed, and every figure equal to run 41's.

The own checks repeated run 41's: all passed but ``check-flat-1000``, whose register pair skew
was 110.8 ps at SS against 100 ps (runs record Speed grade 1000 MHz, section Release run).

Release 1.2
-----------

Release 1.2 is commit ``0a29c3a``, which records run 30's figures. It puts spare clusters into
every level of both revisions and makes the first metal-only change of the final revision,
revision ``m1``, with the ports, outlines, pins and pin order, partition and SRAM places, power
grid, testbench and final patch of release 1.1 (runs record Metal-only change).

The record run (run 30) is ``make -k signoff SIGNOFF_FLAGS=--record`` in a clean checkout of
``54e4cea`` (``build/signoff-runs``, 99 minutes), which rebuilt every level from synthesis. Every
level is at SIGNOFF PASS: ``isq_bank``, ``isq_steer``, ``isq_top``, ``isq_bank_final``,
``isq_steer_final``, ``isq_top_final`` and ``isq_top_final_m1``.

Its own checks passed but six. The scan flush of the base, final and m1 tops stopped at a run of
nine hold buffers between two spare flops, and the flat skew of all three strips counted the spare
flops whose data is still tied (269.1 ps spread at SS). Commit ``39de550`` lets the scan trace
follow such runs and reports those flops' arrivals apart from the skew, and the same checks then
passed on the record's build. The m1 strip then gave flat setup +11.1 ps at SS, hold +12.7 ps at
FF, spread 40.4 ps and pair 81.1 ps at SS.

The commits between ``54e4cea`` and the release commit change only the project's own checks,
table generators and documents, none of the inputs of a layout or a sign-off run, and the release
commit adds the recorded figures (``runs/signoff.csv``).

The release run (run 31) is ``make -k signoff SIGNOFF_FLAGS=--release`` on the release commit in
the same checkout and build (79 minutes): SIGNOFF PASS at all seven levels under the release bars,
every figure equal to the record, and every own check of both revisions and of m1 passed. ``make
handoff`` wrote the base, final and m1 views from that build.

Release 1.1
-----------

Release 1.1 is commit ``3cba664``. It recovered power and SLVT margin (runs record Power
recovery). Its record run (run 18) is ``make -k signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of ``9ae395b``, which rebuilt both revisions from synthesis, with DEFs equal to run 17's
byte for byte, and signed off every level. The ``--release`` run on run 18's build gave figures
equal to the record. Every level of both revisions is at SIGNOFF PASS.

Release 1.0.1
-------------

Release 1.0.1 is commit ``66e77bf``, the first release with every level at SIGNOFF PASS, in both
revisions. Its record run (run 13) is ``make -k signoff SIGNOFF_FLAGS=--record`` in a clean
checkout of ``fcfcd3a``, which rebuilt release 1.0's layouts from synthesis with byte-identical
DEFs, and the same checkout and build then ran ``make -k signoff SIGNOFF_FLAGS=--release`` on the
release commit. Nothing failed, and ``signoff/pending`` was empty (runs record Release 1.0.1).
