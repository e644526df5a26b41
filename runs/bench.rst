Bench write rates
=================

The specification asked for full rate on spread traffic, but ``test=random`` read ``random_rate_pct`` 95.1, and nothing failed on it. We traced the loss, stated in the interface note (Write rate) which traffic keeps full rate and what random traffic gives, and made ``test=random`` check both. The figures are from commit 611b55d.

Cause
-----

A slice decides one write every two cycles, and dispatch holds two slot credits for each slice. Uniform random traffic loses rate in two ways.

* A write that follows a write to the same slice in the next cycle waits a cycle in the slice, so its credit comes back a cycle late.
* A third write to one slice among four consecutive writes finds no slot credit and waits at the head of the ingress FIFO. Dispatch is in order, so every write behind it waits too.

The posted pool covers the 8 to 9 cycle credit loop with 1 or 2 credits to spare, so a few such delays in a row stop the root complex. We measured this with a copy of the testbench that probed the ingress FIFO and the commit queue (not kept, because the bench must not reach inside the design), on 4,096 writes to owned lines of all slices, 16 streams:

.. list-table::
   :header-rows: 1

   * - slice order
     - rate, %
     - cycles with the FIFO head waiting
   * - uniform random
     - 95.0
     - 206
   * - random, no slice three times in four consecutive writes
     - 99.8
     - 1
   * - fixed pairs (0, 0, 1, 1, 2, 2, ...)
     - 98.7
     - 0
   * - random, no two consecutive writes to one slice
     - 100.0
     - 0
   * - two slices alternating, each at its full rate
     - 100.0
     - 0

Full rate therefore needs no two consecutive writes to one slice, as the design review found, but only part of the loss is at dispatch. The rest is the extra cycle in the slice reaching the port.

Random rate over seeds
----------------------

``test=random`` measures 2,048 writes over 1,024 owned lines. Seeds 1 to 12 read 95.1, 95.7, 95.5, 95.0, 95.3, 94.4, 94.5, 95.3, 95.1, 95.1, 96.0 and 94.5, so the bench now fails outside 94.0 to 96.5.

Figures
-------

.. list-table::
   :header-rows: 1

   * - PENDING_ENTRIES
     - ``write_rate_pct`` (sequential lines)
     - ``spread_rate_pct`` (random, no repeats)
     - ``random_rate_pct`` (random, seed 1)
   * - 8
     - 100.0
     - 100.0
     - 95.1
   * - 2
     - 100.0
     - 100.0
     - 95.1

Spread traffic keeps full rate at both values. Writes to owned lines never park, so the pending entries play no part. The whole ``test=random`` run, whose later parts park writes, took 15,027 cycles at 2 entries against 14,622 at 8, which shows that the copy was in effect.

The figures at 8 entries come from ``make bench BUILD=$out THREADS=3``. The bench cannot set a parameter of the slice, so the runs at 2 entries use a copy of the slice's top file:

.. code-block:: bash

   mkdir -p $out/rtl
   sed 's/parameter PENDING_ENTRIES = 8/parameter PENDING_ENTRIES = 2/' rtl/iwc_slice.v > $out/rtl/iwc_slice.v
   make $out/tb/runs/workload.log $out/tb/runs/random.log BUILD=$out THREADS=3 \
       TB_RTL="$(echo $(ls rtl/*.v | grep -v '/iwc_slice.v')) $out/rtl/iwc_slice.v"

Checks of the checks
--------------------

With a copy of the ingress that gives each slice one slot credit instead of two, ``test=random`` reads ``random_rate_pct`` 61.7 and ``spread_rate_pct`` 74.0 and fails on both:

.. code-block:: text

   BENCH FAIL at cycle 6203: random spread traffic runs at 61.7%, the specification gives 94.0% to 96.5%
   BENCH FAIL at cycle 7613: random spread traffic with no two writes in a row to one slice runs at 74.00%, the specification requires one write a cycle

Not checked
-----------

* Only full-line writes. Partial hits hold the slice's issue back one pair for their merge and run slower.
* The runs at 2 entries covered ``test=workload`` and ``test=random`` only, not the whole bench.
