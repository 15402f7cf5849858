Ballarat-MLSE 1.0 release notes
================================

``mlse_cluster`` is a joint two-lane soft-input sequence detector cluster for
an 800G PAM4 retimer DSP, in ASAP7 at 900 MHz. It takes 6-bit soft samples of
two crosstalk-coupled lanes, eight symbol pairs per valid cycle, and returns
one hard decision pair for every pair that entered, in order. The top places
six hardened 16-state Viterbi engines ``mlse_engine``, each with seven SRAMs,
about a spine that carries windows out and decisions back. Its own logic is
the feed registers, per-lane deskew, the window dealer, the collector and an
AHB-Lite register slave.

Release 1.0 is commit ``6743d9c``, tagged ``v1.0``. At that commit ``make
signoff`` built both levels from an empty build folder, both levels give
``SIGNOFF PASS``, every own check passes, and the target exited 0 in 4 h
17 min (run record 20). The hand-off manifest of that build is
``runs/20_handoff_manifest.txt``.

Since the tag the top's RTL has been repaired and frozen again at
``2bea51b``, and both levels count virus power over the workload's steady
state. That design, laid out with the flow of ``9ff5fcd``, gives ``SIGNOFF
PASS`` at both levels (run record 25); every own check passes but the
clock-buffer drop over both levels, 1.70% on VSS against 1.6%. It is not
tagged, so release 1.0 stays the released design; its figures are in the
table Current design below. The changes are these:

* After a core reset the reload carries the registers as they stand after the
  release, and an ``UPDATE`` pending at the reset or written in it merges with
  it (interface specification, Core reset alone and Requests that meet).
* A transfer whose data phase meets a fabric reset ends with ERROR, and
  ``hreadyout`` stays high in reset (interface specification, Fabric reset
  alone).
* ``UPDATE_BUSY`` reads 1 from the read in the ``CTRL`` write's data phase,
  and no ``STATUS`` read shows a new ``GENERATION`` with ``APPLYING`` 1.
* ``UPDATE_BUSY`` reads 1 from the end of a core reset until the reload's
  word is taken; before, one read after every core reset returned
  ``CORE_RESET`` and ``UPDATE_BUSY`` both 0.
* The status word is not loaded in a core reset.
* Short streams run at the stated rate: no window is opened on a blank beat
  after a stream's end, the dealer sends the next stream's lead beats during
  the last pad beats, and the feed FIFO holds 12 beats, so flush-ended streams
  are not held back (cluster specification, Window cutting and Rates and
  latency).
* Virus power is counted over the workload's steady state with a feed that
  toggles at every beat. The engine signs off at that load with 63.3 mW and
  0.591% static IR; the top draws 391.7 mW, with 1.028% and 1.179% static IR
  against 1.8% (run record 21).

Delivered
---------

.. list-table::
   :header-rows: 1

   * - item
     - where
   * - RTL of both levels, engine frozen since ``3b2374c``, top since ``2d5aef4``
     - ``rtl/``
   * - specification, interface, physical plan, integration notes, verification
       plan and design review
     - ``doc/``
   * - self-checking bench with its reference model and test cases
     - ``tb/``, ``model/``, ``tests/``
   * - constraints of both levels, modes ``func`` and ``shift``
     - ``constraints/``
   * - flow, one script per stage, driven by make
     - ``flow/``, ``Makefile``
   * - own checks, each with a twin that must fail on a broken input
     - ``checks/``, ``tb/probe.mk``
   * - sign-off configurations and the locked limits
     - ``signoff/``
   * - hand-off folder, made by ``make handoff``: GDS, LEF, Liberty at SS, TT
       and FF, netlist, SPEF at each extraction corner, stand-alone SDC of
       ``func`` and ``shift`` for both levels, the engine pin table, and a
       manifest with the building commit
     - ``build/handoff``; the manifest of the release build is
       ``runs/20_handoff_manifest.txt``
   * - run records, layout pictures, IR maps
     - ``runs/``, ``doc/figures/``

Sign-off
--------

.. list-table:: Release build, commit ``6743d9c`` (run record 20)
   :header-rows: 1

   * - level
     - verdict
   * - ``mlse_engine``
     - ``SIGNOFF PASS``: 28 groups passed; not applicable: frozen, antenna,
       rebuilt, levels, faults, record
   * - ``mlse_cluster``
     - ``SIGNOFF PASS``: 29 groups passed; not applicable: frozen, antenna,
       rebuilt, faults, record

``signoff/pending`` is empty. The project's own checks all pass on the same
build: flat timing of both levels, layout, floorplan and scan targets, bump
sources, the top's outline, scan shift through all 33 chains, the reset
checks on RTL and gates, the order-limit probe, the clock-buffer drop over
both levels, the IR maps, the clock drivers and the virus load. CI passes 14
of 14 tests in a fresh clone of ``6743d9c`` with an empty HOME, in 23
minutes.

Current design
--------------

.. list-table:: Top RTL ``2bea51b``, engine RTL ``3b2374c``, flow ``9ff5fcd`` (run record 25)
   :header-rows: 1

   * - target
     - requirement
     - measured
   * - sign-off
     - ``SIGNOFF PASS`` at both levels
     - engine 28 groups, top 29 groups
   * - core clock
     - 900 MHz at SS, 5% OCV, 33 ps setup uncertainty
     - engine setup +12.0 ps, top +6.0 ps, extracted
   * - hold
     - FF, 8 ps uncertainty
     - engine +3.9 ps, top +3.9 ps; flat timing +3.9 ps, across the engine
       boundary +21.8 ps
   * - clock slew
     - 60 ps at TT
     - engine 56.0 ps, top 54.8 ps
   * - skew at the top's port registers
     - sign-off's bar, 55.6 ps
     - 47.0 ps at SS, 36.8 ps at FF
   * - throughput and latency
     - at least 4,490 pairs per 1,000 cycles; at most 1,200 cycles
     - 4,500; 1,015 cycles worst, 789 at the rated load
   * - die area
     - engine at most 25,000 um², top at most 183,000 um²
     - 24,788 um² and 175,277 um²
   * - power and static IR at the steady-state virus load
     - 0.6% engine, 1.8% top
     - engine 63.3 mW, 0.571% and 0.591%; top 391.6 mW, 1.028% and 1.179%
   * - clock-buffer drop over both levels
     - 1.6%
     - 1.52% on VDD, 1.70% on VSS (missed on VSS)

The hand-off manifest of that build is ``runs/25_handoff_manifest.txt``.

Targets and results
-------------------

.. list-table:: From run record 20
   :header-rows: 1

   * - target
     - requirement
     - measured
   * - core clock
     - 900 MHz at SS, 5% OCV, 33 ps setup uncertainty
     - engine setup +12.0 ps, top +69.3 ps, extracted
   * - hold
     - FF, 8 ps uncertainty
     - engine +3.9 ps, top +5.9 ps; flat timing +4.0 ps, across the engine
       boundary +17.6 ps
   * - clock slew
     - 60 ps at TT
     - engine 56.0 ps, top 51.3 ps
   * - skew at the top's port registers
     - sign-off's bar, 55.6 ps
     - 38.2 ps at SS, 35.2 ps at FF
   * - throughput
     - at least 4,490 pairs per 1,000 cycles with six engines
     - 4,500
   * - latency
     - at most 1,200 cycles at or below the rated load
     - 1,015 cycles worst, 790 at the rated load
   * - size
     - engine about 30,000 instances, ceiling 60,000; top about 13,000,
       ceiling 26,000
     - engine 55,640 cells synthesized; top 19,086
   * - die area
     - engine at most 25,000 um², top at most 183,000 um²
     - 24,788 um² and 175,277 um² (417.74 x 419.58 um)
   * - channels
     - at most 12 um
     - spine 11.88 um, channels 10.04 um, end margins 11.66 and 11.77 um
   * - SLVT share
     - at most 32%
     - engine 1.0%, top 0.1%
   * - static IR at the virus load
     - engine 0.6%, top 1.8%; clock buffers 1.6% over both levels
     - engine 0.571% and 0.590%; top 0.903% and 1.035%; clock buffers 1.37%
       and 1.53%
   * - scan
     - chains of one clock, at most 1,500 flops
     - engine 4 chains of at most 1,358; top 4 of ``clk`` of at most 1,208
       and one of ``fclk`` of 176
   * - coverage and mutants
     - sign-off's bars
     - 99.83% of lines, 99.59% of branches; 27 of 30 mutants and 16 of 20
       control mutants caught

Known limits and listed misses
------------------------------

.. list-table::
   :header-rows: 1

   * - item
     - state
   * - repeatability of the top's build
     - the top's detailed placement mirrored 3 of 23,635 instances otherwise in
       run record 20 than in run record 19, at the same positions, so the
       top's later stages differ slightly from one build to the next; the
       engine's build repeats byte for byte
   * - SRAM models
     - typical-only views; SRAM timing and power are estimates, the power
       from the engine's limits
   * - virus load at the top
     - every beat of the workload carries the same word, so the top's own
       5.4 mW is likely below its power on channel data
   * - clock buffers beside the SRAMs
     - the engine's share of the clock-buffer drop is 0.47% and 0.49%
       against its own target of 0.4%, with the sum at 1.53% of 1.6%; x6
       drivers stand in groups of up to 58 within 10 um of one SRAM
   * - clock-buffer drop of the current design
     - 1.52% on VDD and 1.70% on VSS over both levels at the steady-state
       virus load, against 1.6%, at engine 1 (run record 25); the engine's
       share is 0.50% and 0.52% against 0.4%. Both stand in
       ``signoff/pending``
   * - slew stage's own reports
     - after its own routing the stage's reports do not show the new wires;
       the final stage's and sign-off's figures are the layout's (run
       record 25)
   * - ``scan_en``
     - sign-off holds it constant in each mode, and flat timing does not time
       it to the scan flops' SE pins; the 10 ns before a clock edge in the
       scan protocol is not verified by a timing run
   * - cancelled windows
     - a cancelled window keeps its number, so streams of 160 pairs with both
       deskew delays at 32 run at half the formula's rate; the specification
       states the lower rate (design review, finding T1)
   * - surviving mutants
     - 3 of 30 and 4 of 20, in the frozen engine and one 24-bit counter
       (verification plan, section Known gaps)
   * - routing violations after the ECO stage
     - the shorts stage is removed; a violation that the ECO stage's router
       leaves is found only by sign-off's own check
   * - limits that read differently from the requirements
     - the 12 um limit on the spine and channels is tight for the spine's
       wiring, which needed the redesign of run record 18; the clock-buffer drop is budgeted at the whole 1.6%; the scan pins'
       budgets are the project's own choice; the port-register skew bar is
       the sign-off command's own and not a requirement
