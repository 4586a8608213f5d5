Release run
===========

``make signoff SIGNOFF_JOBS=12 SIGNOFF_ARGS=--record`` from a clean checkout of commit ``3537699``: a fresh ``git clone`` with an empty build folder, every flow stage built from synthesis, then the extraction, the views, the whole sign-off and every own check, under ``/usr/bin/time -v``. Nothing else ran on the machine beside it until its own checks, and the flow's thread counts are those of ``flow/config.mk`` and ``flow/eco.mk`` (8, 14 for global and detailed routing, 6 for the ECO).

Before the run
--------------

The design is that of the fourth closure run (runs/fourth-closure.rst), whose inputs had not changed. Two things in that run would have stopped a clean checkout's sign-off, and both were changed first:

* signoff's ``rebuilt`` check runs first and compares the committed views with those built from the run's final database, which a clean build does not have. ``make signoff`` now extracts the final database with a partial run (``--only lock,parasitics,lvs,sdc``), runs ``make views`` on it, and then starts the whole run.
* The GDS holds the time of writing in its library and structure records, so its hash changes with every flow run, and the committed record of the views would not have matched a new run's. A second ``def2stream.py`` run on the fourth closure run's final database gave a stream that differed from ``6_final.gds`` in 1,530 bytes, all of them dates. The GDS view now has those dates zeroed (``scripts/gds_zero_times.py``), and its committed hash was rebuilt from the fourth closure run's GDS (commit ``3537699``).

A first start on commit ``f2611fc`` was stopped after 22 minutes, at the clock-tree stage, once the second point had been found.

Stages
------

The run started at 04:36:17. Each stage's database is byte for byte that of the fourth closure run (MD5 of ``1_synth.odb``, ``2_floorplan.odb``, ``3_place.odb``, ``4_cts.odb``, ``5_1_grt.odb``, ``5_2_route.odb``, ``5_route.odb``, ``5_4_eco.odb`` and ``6_final.odb``), and the GDS with its dates zeroed has the committed SHA-256. The detailed router again ended with no marker after seven iterations, with the same counts (27,961, 3,264, 2,216, 72, 9, 9, 0).

============================  ========  ===============  =====================================
Stage                         Ended     Time             Note
============================  ========  ===============  =====================================
synthesis and scan swap       04:41:28  5 min 11 s
floorplan                     04:44:06  2 min 38 s
placement                     04:59:03  14 min 57 s      global placement 9 min 52 s
clock trees                   05:13:36  14 min 33 s
global route                  05:29:58  16 min 22 s
detailed route and fill       06:44:33  1 h 14 min 35 s  ``detailed_route`` 73 min 56 s, 35.7 GB
timing ECO                    06:52:25  7 min 52 s
final report and GDS          07:00:45  8 min 20 s
partial sign-off run          07:16:49  16 min 4 s       ``lock``, ``lvs``, ``parasitics``, ``sdc``
``make views``                07:22:00  5 min 11 s       every view equal to the committed one
whole ``signoff run``         08:00:15  38 min 14 s      writes runs/signoff.csv, unchanged
own checks                    08:25:29  25 min 14 s      beside the release check below
============================  ========  ===============  =====================================

Sign-off
--------

The whole run ended::

    SIGNOFF PASS csi_capture: 29 passed; not applicable: frozen, antenna, levels, faults, record

Of the 122 figures in its ``report.json``, 121 equal the fourth closure run's; the one that differs is the RTL simulation's time (16.3 s against 25.7 s). The record that ``--record`` wrote is byte for byte the committed runs/signoff.csv. ``rebuilt`` passed 7 of 7 items: the LEF, both Liberty models (0 entries differ), both SDC files, the crossings file and the SHA-256 record of the GDS, the netlist and the SPEF equal the committed views. The other figures, which the README and doc/release_notes.rst list:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
setup                  +5.7 ps at SS, +127.4 ps at TT, +190.5 ps at FF in ``func``; every corner of ``shift`` met
hold                   +5.2, +3.9 and +2.0 ps at SS, TT and FF in both modes, worst ``scan_in[7]`` to its chain's
                       first flop
clocks                 40 of 40 items, clock-pin slew at most 47.4 ps, ``clk_core`` port skew 21.7 ps
power, drop            50.88 mW at TT, 10.11 mW of it in the clock network; 1.79% VDD, 1.95% VSS
DRC, LVS, routing      258 rules on the 125 of 624 windows drawn without a marker, LVS clean, no routing marker
bench, coverage        10 of 10 runs, 98.9% lines, 98.4% branches, 29 of 30 and 20 of 20 mutants
=====================  ===========================================================================================

Own checks
----------

Every own check passed, and ``make signoff`` ended ``make signoff passed`` after 3 h 49 min 12 s of wall-clock time, at a peak of 35.7 GB (``/usr/bin/time -v``, in detailed routing). The figures equal the fourth closure run's:

=====================  ===========================================================================================
Check                  Result
=====================  ===========================================================================================
clk_core tree          skew 64.7 ps at SS and 51.8 ps at FF (limit 80), insertion 307.7 ps and 218.9 ps (limit
                       350)
byte clocks            insertion to the capture flops at most 52.1 ps at SS (limit 180), to the rest of each
                       domain at most 303.6 ps (limit 350)
lane skew              at most 7.2 ps a lane and 10.6 ps a port (limits 40 and 80); runs/lane-skew-report.rst is
                       this run's report
scan shift, reset      16 chains, 16,737 flops, every pattern returned; no unknown control output
netlist workload       276.0 words per 1000 core cycles on the final netlist with zero delay, no overflow (build
                       10 min 51 s, run 5 s)
SLVT share             5.5% (4,786 of 87,147 standard cells)
utilization            54.9% at the start, 58.1% final (cells and taps 13,514 um2, macros 12,172 um2)
=====================  ===========================================================================================

Release check
-------------

``signoff run signoff/csi_capture.toml --release --out build/signoff/release -j 8`` ran on the same build from 08:00:31, beside the own checks, and ended::

    SIGNOFF PASS csi_capture: 30 passed; not applicable: frozen, antenna, levels, faults

It took 57 min 18 s at a peak of 11.2 GB. Its ``record`` check passed 17 of 17 items against runs/signoff.csv, its ``rebuilt`` check passed on the views of this build, and it drew the same 125 DRC windows as the whole run. The mutant check's one survivor is the one of doc/verification.rst.

More DRC windows
----------------

signoff draws 125 of the die's 624 DRC windows, and ``--seed`` draws others. ``signoff run signoff/csi_capture.toml --only lock,drc --seed 1 --out build/signoff/drc_seed1 -j 5`` ran on the same build from 08:12 to 08:46 and ended with ``drc`` passing, 3 of 3 items, on another 125 windows (71,739 markers in the 18 rules that stock blocks break too, not judged). ``--seed 2`` (``-j 6``, 08:51 to 09:16) passed as well, on another 125 windows (74,742 markers in those 18 rules). Read by the centre of each window's layout, the three draws together cover about 233 distinct windows of the 624, so more than half of the die has not been checked for the rules other than V1.S.2.

CI
--

``bash .ci/run`` in a fresh clone of commit ``e5c9d38``, with an empty ``HOME``, passed all 7 steps in 1,367 s, beside the ``--seed 2`` draw.
