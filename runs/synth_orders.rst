Synthesis at Farrow orders 2, 3 and 4
======================================

We synthesized the full RTL at each legal ``FARROW_ORDER`` to pick the order
whose size comes nearest the requirement's estimate of 31,000 cells. Each run
is flat, at the slow corner (1.08 V, 125 C) with the technology and cell LEF,
keeps every RTL register under its own name and polarity, and reads
``constraints/tsync.sdc`` in the functional mode. A run is repeated with:

.. code-block:: sh

   make synth FARROW_ORDER=2 SYNTH_DIR=build/synth_order2

All three runs used the same RTL, after its last edit to the interpolator,
derotator and estimator. The tool messages behind the figures are in
``tools/logs/synth_orders.txt``.

Results
-------

Logic cells leave out buffers, tie cells and the eight SRAMs. Cell area is
the total less the 783,838 um2 of the SRAMs. The estimated slack is what
synthesis built for, with its own estimate of wires, clock tree and port
buffers. The plain WNS and TNS are timed with ideal clocks, wires by fan-out
alone and no repair, so they are pessimistic.

.. list-table::
   :header-rows: 1

   * - Run
     - Order
     - Cells
     - Logic cells
     - Buffers
     - Flops
     - Cell area (um2)
     - Estimated slack (ns)
     - Plain WNS (ns)
     - Plain TNS (ns)
   * - synth_order2
     - 2
     - 31,188
     - 30,190
     - 988
     - 4,465
     - 469,381
     - +0.13
     - -1.34
     - -192
   * - synth_order3
     - 3
     - 34,062
     - 32,926
     - 1,126
     - 4,640
     - 506,795
     - +0.00
     - -1.32
     - -183
   * - synth_order4
     - 4
     - 39,166
     - 37,885
     - 1,271
     - 4,981
     - 568,969
     - +0.04
     - -1.57
     - -383

Each order step adds about 3,000 to 5,000 cells, more than the plan's one
branch filter and one Horner stage suggested. Order 2 comes nearest 31,000
on both counts (188 over in cells, 810 under in logic cells). Order 3, the
planned one, is 3,062 over in cells and 1,926 over in logic cells. By the
rule of the plan the order is therefore 2, which is now the RTL default.
``make synth`` without ``FARROW_ORDER`` gives the synth_order2 netlist byte
for byte. Whether the parabolic filter is accurate enough is a question for
the model, and is not answered here.

The counts moved by up to 1% between RTL edits (order 3 gave 33,754, then
34,095, 33,985 and 34,062 cells), so the figures should be taken again on the
frozen RTL.

Worst paths
-----------

Every path meets the clock by the synthesis estimate at each order, with
little or no margin left. The paths that set it, and the worst ones by plain
timing, lie in the interpolator, the derotator and the estimator.

At order 2, the RTL default:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start register
     - End register
     - Estimated slack (ns)
     - Plain slack (ns)
   * - u_interp
     - ``st_mu[1][1]``
     - ``st_yi[2][15]``
     - +0.135
     - 
   * - u_interp
     - ``st_mu[0][2]``
     - ``st_yi[1][15]``
     - +0.138
     - 
   * - u_em
     - ``soft_pipe[5][1]``
     - ``prod_timing[19]``
     - +0.141
     - -1.11
   * - u_em
     - ``step[1]``
     - ``cordic_x[19]``, ``cordic_x[18]``
     - 
     - -1.34
   * - u_em
     - ``step[3]``
     - ``cordic_y[19]``
     - 
     - -1.29
   * - u_em
     - ``engine_slot``
     - ``cordic_x[12]``, ``cordic_x[16]`` and most other bits
     - 
     - -1.22

At order 3:

.. list-table::
   :header-rows: 1

   * - Unit
     - Start register
     - End register
     - Estimated slack (ns)
     - Plain slack (ns)
   * - u_interp
     - ``st_mu[0][4]``
     - ``st_dyq[1][15]``
     - +0.001
     - 
   * - u_interp
     - ``st_mu[2][2]``
     - ``st_yq[3][15]``
     - +0.011
     - -1.32
   * - u_interp
     - ``st_mu[1][2]``
     - ``st_yi[2][15]``
     - +0.016
     - -1.21
   * - u_interp to u_derot
     - ``u_interp.st_meta[3][2]``
     - ``u_derot.prod_yq_sin[28]``
     - +0.017
     - 
   * - u_em
     - ``engine_slot``
     - ``cordic_x[19]``, ``cordic_x[17]``, ``cordic_x[12]``
     - 
     - -1.22
   * - u_interp
     - ``u_reader.win_odd``
     - ``st_yi[0][12]`` to ``st_yi[0][15]``
     - 
     - -1.10

At order 4 the last Horner stage (``st_mu[3][2]`` to ``st_yi[4][18]``) is
the worst by the estimate, with 0.04 ns, and the CORDIC step by plain timing,
at -1.57 ns.

The long paths are the Horner stages of the interpolator (``st_mu`` to the
next ``st_y*`` and ``st_dy*``), the estimator's CORDIC step (the step count
``step`` and the slot select ``engine_slot`` into ``cordic_x`` and
``cordic_y``), its soft-symbol products (``soft_pipe`` to ``prod_*``), and at
order 3 the derotator products fed straight from ``st_meta``. We expect about
0.6 ns more at global placement than after the clock tree, so these paths
should get RTL attention before layout. The CORDIC step is the first
candidate, since its shift amount and slot select can be decoded one stage
earlier.

Not checked
-----------

- Hold, which synthesis does not time.
- Layout timing. The figures above rest on the synthesis estimate only.
- The order choice against the model's accuracy targets.
