Bench: READY before feed_ready
==============================

Two one-line faults of the top's RTL passed every test of CI at ``e71f594``.
This record gives why, the check that the bench now makes, and the runs that
show it catches both. It changes no RTL and no layout: the layouts, sign-off
verdicts and hand-off of run record 22 stand as they were, and nothing here
was laid out or signed off.

The faults
----------

.. list-table::
   :header-rows: 1

   * - name
     - place
     - change
   * - ``feed_enable_or``
     - ``rtl/mlse_cluster.sv``, line 218
     - ``assign feed_enable = taps_loaded | status_ready_seen;`` for
       ``taps_loaded & status_ready_seen``
   * - ``feed_ready_reset_high``
     - ``rtl/mlse_feed.sv``, line 117
     - ``ready <= 1'b1;`` in reset, for ``ready <= 1'b0;``

With the bench of ``e71f594`` built as the sign-off command builds it
(Verilator, ``--timing``) from a copy of the RTL with each fault, all 12 runs
passed. The power-up lines of the ``core_reset`` run show what the faults do:
``feed_ready`` rose 84 ``clk`` cycles after the release with
``feed_enable_or`` and one cycle after it with ``feed_ready_reset_high``,
against 101 without a fault. Both rises come before the fabric has taken
``READY``, which the interface specification (section Register map, the
table of ``STATUS`` fields) rules out: ``feed_ready`` waits for the core to see that
the fabric has taken ``READY``. The bench bounded only how late
``feed_ready`` may rise. No decision showed either fault, since the reload
after a reset brings back the taps and delays written before it, so the beats
taken early were decided as the model expects.

The check
---------

``tb/mlse_tb.sv`` now judges every ``STATUS`` read that ends OKAY: once
``feed_ready`` has first risen after a core reset, every read whose address
phase ends after that rise and before the next core reset must show
``READY`` and not ``CORE_RESET``, except in a fabric reset and up to the
seventh ``fclk`` edge after ``frst_n`` rises, while the mirror is refreshed.
At power-up, which every run goes through, the bench reads ``STATUS`` in two
of every three ``fclk`` cycles from the release until a read follows the
rise, and fails if that read comes more than three ``fclk`` cycles after it.
``make bench-faults`` (``tb/bench_faults.py``) builds the bench on the RTL as
it stands and on a copy with each fault, plays all 12 runs and requires the
first to pass them all and each fault to fail a run with the check's message;
``make bench-faults-bad`` gives it a change of a comment alone, which must be
reported as not caught. The verification document, section One-line faults,
describes both.

Runs
----

CI at ``77eb0bd``, in a fresh clone with an empty HOME:

.. code-block:: text

   make bench-faults
     rtl as it stands: 12 of 12 runs pass
     feed_enable_or (rtl/mlse_cluster.sv line 218): 12 of 12 runs fail, 12 with 'without READY in a read accepted'
     feed_ready_reset_high (rtl/mlse_feed.sv line 117): 12 of 12 runs fail, 12 with 'without READY in a read accepted'
   PASS bench_faults: 2 faults caught, the RTL as it stands passes every run
   make bench-faults-bad
     rtl as it stands: 12 of 12 runs pass
     comment_only (rtl/mlse_cluster.sv line 218): 0 of 12 runs fail, 0 with 'without READY in a read accepted'
   FAIL bench_faults: comment_only not caught with the expected message
   bench_faults failed on a change that no run can show, as intended
   signoff run signoff/mlse_cluster.toml --only lock,design,bench,mutants,coverage
     bench 16 of 16, coverage 99.83% of lines and 99.39% of branches,
     mutants 27 of 30 and 17 of 20 caught
   signoff run signoff/mlse_engine.toml --only lock,design,bench,mutants,coverage
     bench 14 of 14, coverage 100% of lines and branches,
     mutants 27 of 30 and 17 of 20 caught

The cluster's uncovered points and surviving mutants are those that the
verification document lists (sections Coverage and Known gaps).

The bench's own guard on the read after the rise was seen to fail on a bad
input in a scratch copy of the bench, not committed, that waits 30 ns before
each batch of eight reads: all 12 runs failed with the first read after the
rise 25.6 to 28.9 ns after it.

The power-up now ends 12 ``clk`` cycles sooner, so the workload run's
steady-state window, over which sign-off counts power, moves from
1,867.035 to 4,711.195 ns to 1,853.703 to 4,697.863 ns and still holds the
same five rounds. The power and IR figures of run records 21 and 22 were
counted over the old window; the gate-level runs and the power check were not
run with the new bench.
