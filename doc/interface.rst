Mariestad-NMS interface
=======================

This page gives what you see at the ports and registers of the block, in
enough detail to verify it. The record formats, the arithmetic and the register
map are in the specification. Times are in cycles of the named clock.

Head stream
-----------

``s_axis`` is an AXI4-Stream slave of 256 bits. A beat is accepted at a rising
``clk`` edge with ``s_axis_tvalid`` and ``s_axis_tready`` both high.
``s_axis_tready`` is high when all of the following hold:

- the phase is IDLE, or INGEST before the ``tlast`` beat is accepted;
- the core holds a loaded configuration copy (``STATUS`` bit 4);
- no anchor table access is waiting or being served;
- ``rst_n`` is high and its synchronizer has released.

``s_axis_tready`` falls at the edge that accepts the ``tlast`` beat and stays
low until the next IDLE. It rises at the second ``clk`` edge after the edge
that accepts the box stream's ``m_axis_tlast`` beat, unless another condition
above holds it low (a reload, a table access). A beat offered meanwhile waits,
and it becomes the first beat of the next frame. The decoder takes two anchors
a cycle. When a class queue is full, ``s_axis_tready`` falls until the heap
catches up. Every heap takes one insertion per 16 cycles.

Box stream
----------

``m_axis`` is an AXI4-Stream master of 128 bits. In MERGE the block presents
the kept boxes in non-increasing score order, the lower class first among
equal scores and list order within a class, the last one with
``m_axis_tlast``. A frame with no kept box sends one beat whose 128 bits are
all 1, with ``m_axis_tlast``. ``m_axis_tvalid`` stays high and ``m_axis_tdata``
stays stable while ``m_axis_tready`` is low. ``m_axis_tvalid`` falls at once
when ``rst_n`` falls.

APB
---

``apb_*`` is an APB3 slave on ``pclk``. Register writes to THRESH, TOPK and
OVERLAP take effect in the APB register at once. The access then waits
(``apb_pready`` low) while the block copies all three registers into the core
copy, and ends with OKAY. A frame whose first beat comes after the access has
ended uses the new values. A frame already running keeps the values that it
sampled at its first beat.

Reads of THRESH, TOPK, OVERLAP, TAB_ADDR, TAB_DATA0 to 3 and ID, and writes
to TAB_ADDR and TAB_DATA0 to 3, end without wait states, except one wait state
when the setup phase begins at the first ``pclk`` edge after ``presetn`` is
released. Reads of STATUS, FRAMES, DROPPED, KEPT, ENGINE_BUSY and SUPPRESS_CYC
wait while the block takes a snapshot from the core.

A write of 1 to TAB_CMD writes TAB_DATA0 to 3 to the anchor table word
TAB_ADDR, and a write of 2 reads that word into TAB_DATA0 to 3. The access
waits until the core has served it. Any other value of TAB_CMD is ignored, with
OKAY.

An access that needs the core (configuration write, table access, status
read) waits under 12 ``pclk`` cycles, or under 24 when the reload after a
reset goes first.

Requests that meet
------------------

+-------------------------------------------+----------------------------------------------+
| Case                                      | Outcome                                      |
+===========================================+==============================================+
| table access while the phase is not IDLE  | refused: ``apb_pslverr``, table unchanged,   |
|                                           | TAB_DATA unchanged                           |
+-------------------------------------------+----------------------------------------------+
| table access and a first beat in IDLE     | whichever the core sees first wins. If the   |
|                                           | beat wins, the access is refused. If the     |
|                                           | access wins, ``s_axis_tready`` stays low     |
|                                           | until it has been served                     |
+-------------------------------------------+----------------------------------------------+
| configuration write during a frame        | the core copy changes; the running frame     |
|                                           | keeps its own copy                           |
+-------------------------------------------+----------------------------------------------+
| any APB access while another waits on the | the APB bus carries one access at a time, so |
+-------------------------------------------+----------------------------------------------+
| core                                      | this cannot occur                            |
+-------------------------------------------+----------------------------------------------+
| the core's automatic reload and an access | the reload goes first, and the access waits  |
+-------------------------------------------+----------------------------------------------+
| that needs the core                       |                                              |
+-------------------------------------------+----------------------------------------------+
| two anchors of one beat in one class      | both enter the heap, anchor a first          |
+-------------------------------------------+----------------------------------------------+
| equal scores in a heap                    | the heap algorithm of the specification      |
|                                           | decides; the model gives the order           |
+-------------------------------------------+----------------------------------------------+
| equal scores in the output                | the lower class first, then list order       |
+-------------------------------------------+----------------------------------------------+

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Both
are asserted asynchronously and act on their domain's logic through
synchronizers that assert and release on the domain's clock, two edges after the
pin. The port gates (``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``) fall
at once, so no transfer completes while its logic is in reset or at the edge
where the reset takes effect.

+-------------+------------------+-------------------------------------------------------+
| Reset       | Minimum low time | Reason                                                |
+=============+==================+=======================================================+
| ``rst_n``   | 40 ns            | four ``pclk`` cycles, so the APB side sees the core   |
|             |                  | in reset, and over 16 ``clk`` cycles for the core's   |
|             |                  | synchronizers and pipelines                           |
+-------------+------------------+-------------------------------------------------------+
| ``presetn`` | 40 ns            | four ``pclk`` cycles for its synchronizer and for the |
|             |                  | core to see the request fall                          |
+-------------+------------------+-------------------------------------------------------+

``rst_n`` alone
  A running frame is abandoned. No further box of it is sent. The phase
  returns to IDLE, and the core copy of the configuration is marked not loaded.
  The anchor table keeps its contents. Once ``rst_n`` is released, the APB side
  sees the copy unloaded and reloads it from its registers, and
  ``s_axis_tready`` rises when the reload is done, within 10 ``pclk`` cycles of
  the last release of either reset before it. A ``presetn`` that begins after
  the release of ``rst_n`` but before the reload is sent holds the reload until
  its own release, and the reload then carries the reset values.
  The APB side sees the core's reset, and its end, through a two-flop ``pclk``
  synchronizer, up to three ``pclk`` edges late. An access that needs the core
  and has not been answered while the APB side sees the reset is not served.
  A STATUS read then ends with 0x20 and OKAY, and any other such access with
  ``apb_pslverr``. A configuration write that ends so keeps its new value in
  the APB register, and the reload carries it into the core.

``presetn`` alone
  The APB registers return to their reset values, and ``apb_pready`` is low.
  Once ``presetn`` is released, the block reloads the core copy with those
  values before it serves any access that needs the core. The core copy stays
  loaded, so ``presetn`` does not lower ``s_axis_tready``. A frame whose first
  beat comes before the reload has ended uses the old core copy. A running
  frame continues on its own copy. A request in flight to the core is
  dropped, and the core lets its acknowledge fall.

Both together
  Both of the above. The first frame after the release waits for the reload.

A table write cut by either reset may or may not have written its word, and no
other word changes. A table read that ends with ``apb_pslverr`` leaves
TAB_DATA0 to 3 unchanged.
