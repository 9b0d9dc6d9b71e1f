Integration notes
=================

Mariestad-NMS is a flat hard block with eleven SRAM macros, placed twice in the
perception accelerator, once per sensor pipeline. You connect it through a head
stream on its west edge, a box stream on its east edge, and APB, clocks, resets
and test pins on its south edge. It takes its power from bumps over it on M9.
The ports, registers and reset behaviour are given in the interface
description. Every figure on this page comes from the final layout of run r19
(the routed database with the threshold-voltage ECO), unless it names another
run.

Outline and pins
----------------

The outline of run r19 is 245.38 x 175.23 um with its origin at the lower left
corner. Signal pins are 24 nm wide and 84 nm deep, on M4 on the west and east
edges and on M5 on the south edge. The block routes signals on M2 to M7, so the
abstract blocks M1 to M7 over the whole outline. You can route over the block
on M8 and M9 only between its supply straps, which are the VDD and VSS pins of
the abstract.

+-------------------------------------------------+-------+-------+--------------------+
| Pins                                            | Edge  | Layer | Span (run r19), um |
+=================================================+=======+=======+====================+
| ``s_axis_tdata[255:0]``, ``s_axis_tvalid``,     | west  | M4    | y 62.4 to 87.1     |
| ``s_axis_tlast``, ``s_axis_tready``             |       |       |                    |
+-------------------------------------------------+-------+-------+--------------------+
| ``m_axis_tdata[127:0]``, ``m_axis_tvalid``,     | east  | M4    | y 81.4 to 93.9     |
| ``m_axis_tlast``, ``m_axis_tready``             |       |       |                    |
+-------------------------------------------------+-------+-------+--------------------+
| ``clk``, ``pclk``, ``scan_clk0`` to             | south | M5    | x 158.46 to 158.94 |
| ``scan_clk3``                                   |       |       |                    |
+-------------------------------------------------+-------+-------+--------------------+
| APB, ``rst_n``, ``presetn``, ``test_mode``,     | south | M5    | x 156.4 to 168.2   |
| ``scan_en``, ``scan_in[15:0]``,                 |       |       |                    |
| ``scan_out[15:0]``                              |       |       |                    |
+-------------------------------------------------+-------+-------+--------------------+

The exact position of every pin is in the abstract. Place the block with its
west edge toward the detection-head NPU, since the head stream has the tighter
budget, and route the box stream to the tracker from the east edge.

Keep-out
--------

A square of 30 x 30 um is kept free for the thermal sensor and process
monitor. It is centred at half the width and a third of the height down from
the north edge, at x 107.676 to 137.676 um and y 101.79 to 131.79 um in run
r19. It carries a placement blockage and routing blockages on M1 to M5, and
run r19 holds no cell and no supply wire there on those layers. M6 and M7
signal wires, the M6 and M7 straps and the M8 and M9 straps pass over it.

The abstract does not show the opening, because its obstruction covers M1 to
M7 over the whole outline. To place the sensor and monitor, cut the M1 to M5
obstruction of your copy of the abstract back around the keep-out, and bring
their wires in on M5 or below. Nothing of the block may be routed into the
keep-out at your level.

Clocks
------

+---------------+-----------------+-----------------------------------------------------+
| Pin           | Frequency       | What the block expects                              |
+===============+=================+=====================================================+
| ``clk``       | 1.0 GHz         | a free-running core clock in func, held low in      |
|               |                 | shift and capture                                   |
+---------------+-----------------+-----------------------------------------------------+
| ``pclk``      | 100 MHz         | the APB clock, asynchronous to ``clk``; in func it  |
|               |                 | can be held low between accesses, but must run      |
|               |                 | during a reset and until the reload after it is     |
|               |                 | done; held low in shift and capture                 |
+---------------+-----------------+-----------------------------------------------------+
| ``scan_clk0`` | 250 MHz in test | group 0's shift clock, and the capture clock of     |
|               |                 | every group, held low in func                       |
+---------------+-----------------+-----------------------------------------------------+
| ``scan_clk1`` | 250 MHz in      | shift clocks of groups 1 to 3, rising 1, 2 and 3 ns |
| to ``3``      | shift           | after ``scan_clk0``, held low in func and capture   |
+---------------+-----------------+-----------------------------------------------------+

The clock pins feed nine clock multiplexers placed in the three rows just
above them, and the block's own trees start behind those multiplexers. The
four group trees of ``clk`` are balanced to one insertion delay: the group
means at the registers lie between 382.5 and 403.8 ps at the slow corner in
run r19 (``make clock-report``), and register skew inside each group stays
within 49.9 ps there (group 2; the other groups within 39.4 ps). Balance your
tree to the block's pin so that the launching registers at your level see
``clk`` at the block's mean arrival. The
Liberty models carry the insertion delay in their arcs.

Every path between ``clk`` and ``pclk`` inside the block ends in a two-flop
synchronizer or on a quasi-static bus, so you need no relation between the two
clocks. The block was closed with 30 ps setup and 8 ps hold uncertainty on
every clock.

Port budgets
------------

Each budget is the external delay that the block was closed to, against the
clock edge as it reaches the block's register nearest the mean arrival of that
clock. Minimum delays are 0 ps on every port. Every input was driven by a
``BUFx2_ASAP7_75t_R`` and every output loaded with 10 fF, except
``s_axis_tready`` with 5 fF in func, because the NPU stands next to the head
stream pins.

+----------------------------+--------------------+--------------------------------+----------------------+
| Ports                      | func               | shift                          | capture              |
+============================+====================+================================+======================+
| head stream                | 450 ps, ``clk``    | 1 ns, ``scan_clk0``            | 1 ns, ``scan_clk0``  |
+----------------------------+--------------------+--------------------------------+----------------------+
| box stream                 | 500 ps, ``clk``    | 1 ns, ``scan_clk1``            | 1 ns, ``scan_clk0``  |
+----------------------------+--------------------+--------------------------------+----------------------+
| APB                        | 5 ns, ``pclk``     | 1 ns, ``scan_clk2``            | 1 ns, ``scan_clk0``  |
+----------------------------+--------------------+--------------------------------+----------------------+
| ``scan_in``, ``scan_out``  | 500 ps, ``clk``    | 1 ns, the clock of the group   | 1 ns, ``scan_clk0``  |
|                            |                    | of the chain's first flop      |                      |
|                            |                    | (``scan_in``) or last flop     |                      |
|                            |                    | (``scan_out``)                 |                      |
+----------------------------+--------------------+--------------------------------+----------------------+
| ``rst_n``, ``presetn``     | bounded to one     | held high                      | 1 ns, ``scan_clk0``  |
|                            | period of their    |                                |                      |
|                            | own clock          |                                |                      |
+----------------------------+--------------------+--------------------------------+----------------------+

``test_mode`` and ``scan_en`` are static in every mode and have no budget. The
budgets of each mode also stand in the header of every Liberty model of that
mode.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Hold
each low for at least 40 ns with its clock running. Both assert
asynchronously and release through two-flop synchronizers of their own domain.
Their order is free, and either may be asserted alone at any time. After
``rst_n`` ends, the block reloads its configuration into the core, and
``s_axis_tready`` rises when the reload is done, within 10 ``pclk`` cycles of
the last release of either reset before it.

``rst_n`` is the stream reset (ARESETn) of both streams. Reset the head-stream
source and the box-stream sink with it. When ``rst_n`` cuts a frame in MERGE,
the box stream ends without ``m_axis_tlast``, and ``m_axis_tvalid`` falls at
once.

In test mode every reset output follows its pin past the synchronizers. In
shift, hold both resets high. In capture, the tester may drive them
synchronously to ``scan_clk0`` within the 1 ns budget.

Test
----

+-------------+---------------+-------------+---------------------------------------------+
| Mode        | ``test_mode`` | ``scan_en`` | Clocks                                      |
+=============+===============+=============+=============================================+
| func        | 0             | 0           | ``clk``, ``pclk``; shift clocks low         |
+-------------+---------------+-------------+---------------------------------------------+
| shift       | 1             | 1           | ``scan_clk0`` to ``scan_clk3``; ``clk`` and |
|             |               |             | ``pclk`` low                                |
+-------------+---------------+-------------+---------------------------------------------+
| capture     | 1             | 0           | ``scan_clk0`` alone; every other clock low  |
+-------------+---------------+-------------+---------------------------------------------+

The block has 16 chains, from ``scan_in[k]`` to ``scan_out[k]``, of 635 or 636
flops (run r19). Each group of flops shifts on its own clock at 250 MHz. The
rising edges of ``scan_clk0`` to ``scan_clk3`` are 1 ns apart in that order
within each 4 ns period, which limits the peak shift current to one group at a
time. A load therefore takes 636 periods, or 2.544 us. Apply each ``scan_in``
1 ns after the edge of the group that holds the chain's first flop, and strobe
each ``scan_out`` 1 ns before the next edge of the group that holds its last
flop.

A chain takes its flops in group order, so it crosses at most into the next
later group, through a lockup latch clocked by the earlier group. Run r19 has
three.

+-----------------------+-------+-------------------+--------+-----------------------+
| Latch                 | Chain | After position    | Groups | Placed at (run r19)   |
+=======================+=======+===================+========+=======================+
| ``scan_lockup_4_g0``  | 4     | 59                | 0 to 1 | x 23.8, y 170.4 um    |
+-----------------------+-------+-------------------+--------+-----------------------+
| ``scan_lockup_8_g1``  | 8     | 194               | 1 to 2 | x 100.9, y 164.2 um   |
+-----------------------+-------+-------------------+--------+-----------------------+
| ``scan_lockup_12_g2`` | 12    | 40                | 2 to 3 | x 160.7, y 173.3 um   |
+-----------------------+-------+-------------------+--------+-----------------------+

The scan flops have only an inverting output, so the data inverts at every
flop. The chain definition gives, for each flop, the parity from ``scan_in``
to its state and from its state to ``scan_out``, traced through the final
netlist with its hold buffers.

For capture, set ``scan_en`` low and pulse ``scan_clk0`` once. Every group's
multiplexer selects ``scan_clk0`` in capture, so the whole block captures on
one pin through the balanced trees. Clock gates pass the clock while
``scan_en`` is high, and the SRAM macros are disabled in test mode.

Power
-----

The block takes VDD and VSS from bumps on a 50 um pitch over it, 25 um from
the lower left corner, with the two rails alternating in a checkerboard. Run
r19 has ten bumps on each rail. Each bump lands on the M9 straps under its
pad. The grid has pairs of 2 um M8 and M9 straps every 6.25 um, M7, M6 and
M5 straps, and M1 and M2 rails. The M8 and M9 straps are the supply pins of the
abstract.

The limit for static drop is 3% of the 0.70 V supply on each rail at 1.25 times
the power, and it is shared between the levels, because their drops add. Both
maps were computed at the typical corner with wires estimated from the
placement, fed at the M9 points under the bumps, and scaled to 1.25 times
their power, since static drop is linear in current.

+---------+--------------+------+---------------------+------------------------------------+
| Mode    | Power at 1x  | Rail | Worst drop at 1.25x | Where (run r19)                    |
+=========+==============+======+=====================+====================================+
| func    | 53.3 mW      | VDD  | 6.52 mV, 0.93%      | x 22.1, y 172.5 um, at the anchor  |
|         |              |      |                     | table's clock buffer, in the       |
|         |              |      |                     | channel east of the table          |
|         |              +------+---------------------+------------------------------------+
|         |              | VSS  | 6.79 mV, 0.97%      | x 40.5, y 130.1 um, at heap 1's    |
|         |              |      |                     | RAM clock buffer, in the channel   |
|         |              |      |                     | between the heap RAM columns       |
+---------+--------------+------+---------------------+------------------------------------+
| shift   | 40.6 mW      | VDD  | 5.18 mV, 0.74%      | x 183.7, y 171.5 um, in the        |
|         |              |      |                     | suppressor near the north edge     |
|         |              +------+---------------------+------------------------------------+
|         |              | VSS  | 6.33 mV, 0.90%      | x 184.0, y 171.7 um, beside the    |
|         |              |      |                     | VDD point                          |
+---------+--------------+------+---------------------+------------------------------------+

The functional power is that of the dense-scene workload, with the toggle
density and duty of every pin from the sustained testbench run over its
suppression window (24,790 to 331,299 ns), in which every engine is busy in
269,439 of the 306,647 cycles. The sign-off power check records that activity.
The cells draw 21.3 mW, and the SRAM macros 32 mW at full access (4 mW a
256x128 macro, 2 mW each other). The shift power has random scan data on every
flop of all four groups and 0.2 mW a macro. Both figures rest on the
typical-only SRAM views and are estimates.

.. figure:: images/ir_func.png

   Static drop in func at 1.25 times the workload's power, run r19, VDD on the
   left and VSS on the right. Macros are outlined in white, the keep-out is
   dashed, and the cross marks the worst point. Drawn by
   ``scripts/ir_picture.py`` from the maps of ``make ir-estimate``.

.. figure:: images/ir_shift.png

   Static drop in shift at 1.25 times shift power, run r19, drawn in the same
   way from the maps of ``make ir-shift``.

Views
-----

``make views`` writes every view from the final database into
``build/flow/views/`` and ends with ``scripts/check_views.py``, which fails on
a missing, empty or unreadable view and reads each mode's constraints in plain
OpenSTA. ``make views-check-fail-once`` shows it failing on an emptied
abstract and a missing model. Each timing view comes from a session that loads
a single corner of the kit, slow (SS, 0.63 V, 100 C), typical (TT) or fast
(FF), and a single mode.

+------------------------------------+------------------------------------+----------------+-----------------------------+
| File                               | Contents                           | Corner and     | Command                     |
|                                    |                                    | mode           |                             |
+====================================+====================================+================+=============================+
| ``mariestad_nms.gds``              | layout with the kit's cell         | none           | ``make gds``, copied by     |
|                                    | layouts; the SRAMs are empty cells |                | ``make views``              |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``mariestad_nms.lef``              | abstract: outline, signal pins,    | none           | ``make views-slow``         |
|                                    | VDD and VSS on M8 and M9, M1 to M7 |                |                             |
|                                    | blocked                            |                |                             |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``mariestad_nms.v``                | netlist for simulation, without    | none           | ``make views-slow``         |
|                                    | fill, tap and decap cells          |                |                             |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``mariestad_nms_lvs.v``            | netlist for LVS, with every        | none           | ``make views-slow``         |
|                                    | physical cell and the supply pins  |                |                             |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``mariestad_nms_MODE_CORNER.lib``  | timing model of cell               | each mode at   | ``make views-CORNER``       |
|                                    | ``mariestad_nms``, port budgets in | each corner    | (func), ``make              |
|                                    | the header                         |                | views-MODE-CORNER``         |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``mariestad_nms_CORNER.spef``      | parasitics of every signal and     | slow, typical, | ``make views-CORNER``       |
|                                    | clock net                          | fast           |                             |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``mariestad_nms_MODE.sdc``         | constraints of the mode as plain   | each mode,     | ``make views-slow``, ``make |
|                                    | SDC                                | slow           | views-MODE-slow``           |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``mariestad_nms.chains.csv``       | scan chains: chain, position,      | shift          | ``make views-slow``         |
|                                    | instance, group, shift clock, both |                |                             |
|                                    | inversions, lockup latch,          |                |                             |
|                                    | ``scan_in``, ``scan_out``          |                |                             |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``ir_func_vdd.csv``,               | voltage of every supply pin of     | func, typical  | ``make ir-estimate``        |
| ``ir_func_vss.csv``,               | every instance, worst drop and its |                |                             |
| ``ir_func_summary.txt``,           | place, picture                     |                |                             |
| ``ir_func.png``                    |                                    |                |                             |
+------------------------------------+------------------------------------+----------------+-----------------------------+
| ``ir_shift_vdd.csv``,              | the same in shift                  | shift, typical | ``make ir-shift``           |
| ``ir_shift_vss.csv``,              |                                    |                |                             |
| ``ir_shift_summary.txt``,          |                                    |                |                             |
| ``ir_shift.png``                   |                                    |                |                             |
+------------------------------------+------------------------------------+----------------+-----------------------------+

The library name of each model carries its mode and corner
(``mariestad_nms_func_fast``), so you can read several in one session. Each
model was written with one corner loaded, because with several loaded the fast
model would carry the slow clock-to-output and hide hold misses at your level.
The models see ideal inputs. The block's constraints drive every input,
the clock pins included, through a ``BUFx2_ASAP7_75t_R``, and the model would
otherwise count that cell's delay into every arc, so your own drivers are
timed at your level.

The constraints are written by ``write_sdc`` after the mode's constraints were
read on the extracted parasitics of the slow corner. Each port budget names
its reference register (``-reference_pin``), and the macro derates match the
macro cells in any library (``*/fakeram_256x128``). The files call no helper
procedure and read in any SDC timer with the kit's libraries and the
simulation netlist.

The kit's extraction rules hold a single process model, so the three SPEF files
carry the same values. They are kept per corner so that each model comes with
the parasitics that it was timed on.

The functional IR map needs the activity file of a sign-off run's power check
(``IR_ACTIVITY``, by default ``build/signoff-final/activity/activity.tcl``),
and both maps need the bump file of ``make bumps``. ``make ir-pictures``
copies the two pictures into ``doc/images/``.
