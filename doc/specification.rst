Mariestad-NMS specification
===========================

Mariestad-NMS is the 3D bird's-eye-view proposal engine of a lidar perception
accelerator. It takes the anchors of one sensor's detection heads, decodes them
into 3D boxes, keeps the best candidates of each of four classes, removes
overlapping boxes class by class, and sends the kept boxes to the tracker as one
list in score order. The accelerator carries two copies, one per sensor
pipeline. The block is flat, runs at 1.0 GHz in ASAP7, and holds eleven SRAM
macros.

The reference model in ``model/`` is bit-exact with the RTL. Where this text
and the model disagree, the model is wrong and must be fixed.

Ports
-----

+--------------------+-----+------+-----------------------------------------+
| Port               | Dir | Bits | Function                                |
+====================+=====+======+=========================================+
| ``clk``            | in  | 1    | core clock, 1.0 GHz                     |
+--------------------+-----+------+-----------------------------------------+
| ``rst_n``          | in  | 1    | core reset, active low                  |
+--------------------+-----+------+-----------------------------------------+
| ``pclk``           | in  | 1    | APB clock, 100 MHz, asynchronous to clk |
+--------------------+-----+------+-----------------------------------------+
| ``presetn``        | in  | 1    | APB reset, active low                   |
+--------------------+-----+------+-----------------------------------------+
| ``s_axis_tdata``   | in  | 256  | head stream beat                        |
+--------------------+-----+------+-----------------------------------------+
| ``s_axis_tvalid``  | in  | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``s_axis_tlast``   | in  | 1    | last beat of a frame                    |
+--------------------+-----+------+-----------------------------------------+
| ``s_axis_tready``  | out | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``m_axis_tdata``   | out | 128  | box record                              |
+--------------------+-----+------+-----------------------------------------+
| ``m_axis_tvalid``  | out | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``m_axis_tlast``   | out | 1    | last box of a frame                     |
+--------------------+-----+------+-----------------------------------------+
| ``m_axis_tready``  | in  | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``apb_paddr``      | in  | 12   | byte address                            |
+--------------------+-----+------+-----------------------------------------+
| ``apb_psel``       | in  | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``apb_penable``    | in  | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``apb_pwrite``     | in  | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``apb_pwdata``     | in  | 32   |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``apb_prdata``     | out | 32   |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``apb_pready``     | out | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``apb_pslverr``    | out | 1    |                                         |
+--------------------+-----+------+-----------------------------------------+
| ``test_mode``      | in  | 1    | 1 in scan shift and capture             |
+--------------------+-----+------+-----------------------------------------+
| ``scan_en``        | in  | 1    | 1 in scan shift                         |
+--------------------+-----+------+-----------------------------------------+
| ``scan_clk0`` to 3 | in  | 1    | shift clocks of the four groups         |
+--------------------+-----+------+-----------------------------------------+
| ``scan_in``        | in  | 16   | chain inputs                            |
+--------------------+-----+------+-----------------------------------------+
| ``scan_out``       | out | 16   | chain outputs, tied low in the RTL      |
+--------------------+-----+------+-----------------------------------------+

The head stream enters on the west edge, the box stream leaves on the east
edge, and APB, clock, reset and test pins are on the south edge.

Frame processing
----------------

A frame passes through the phases below in turn. The phase is readable in
``STATUS``.

+----------+------+---------------------------------------------+-----------------------------------------+
| Phase    | Code | Work                                        | Ends when                               |
+==========+======+=============================================+=========================================+
| IDLE     | 0    | waits for the first beat; the frame's       | a beat is accepted                      |
|          |      | configuration copy follows the core copy    |                                         |
+----------+------+---------------------------------------------+-----------------------------------------+
| INGEST   | 1    | beats accepted, anchors decoded, candidates | the tlast marker has reached the router |
|          |      | queued and inserted into the class heaps    | and every queue and heap is idle        |
+----------+------+---------------------------------------------+-----------------------------------------+
| SORT     | 2    | each heap sorted in place, descending       | all four heaps are sorted               |
+----------+------+---------------------------------------------+-----------------------------------------+
| SUPPRESS | 3    | classes 0 to 3 in turn, each candidate in   | every candidate of class 3 is settled   |
|          |      | score order tested against its class's kept |                                         |
|          |      | boxes                                       |                                         |
+----------+------+---------------------------------------------+-----------------------------------------+
| MERGE    | 4    | the four kept lists merged by score onto    | the tlast box is accepted               |
|          |      | ``m_axis``                                  |                                         |
+----------+------+---------------------------------------------+-----------------------------------------+

``s_axis_tready`` is high only in IDLE and INGEST, only while the core holds a
loaded copy of the configuration, only while no anchor table access is being
served, and only until the beat that carries ``tlast`` has been accepted. It is
low from the edge that accepts the ``tlast`` beat until the next IDLE. A frame
whose first beat carries ``tlast`` is a one-beat frame.

The frame's configuration (thresholds, top-k, overlap limit) is copied from the
core copy in every IDLE cycle and held from the first accepted beat to the end
of MERGE.

A frame with no kept box still ends with one ``m_axis`` beat, the empty
record, in which all 128 bits are 1 and ``tlast`` is high. No decoded box can
equal it, since its cosine and sine would both be -1/1024.

Records
-------

Length unit
  Every position and size is in units L of 1/128 m.

Head stream beat
  One beat carries two anchors, a in bits [87:0] and b in bits [175:88]. For an
  anchor at base bit B (0 or 88), every field is a signed 8-bit integer:

  +----------+---------------+
  | Field    | Bits          |
  +==========+===============+
  | score[c] | B+8c+7 : B+8c |
  +----------+---------------+
  | dx       | B+39 : B+32   |
  +----------+---------------+
  | dy       | B+47 : B+40   |
  +----------+---------------+
  | dz       | B+55 : B+48   |
  +----------+---------------+
  | dw       | B+63 : B+56   |
  +----------+---------------+
  | dl       | B+71 : B+64   |
  +----------+---------------+
  | dh       | B+79 : B+72   |
  +----------+---------------+
  | dt       | B+87 : B+80   |
  +----------+---------------+

  Bits [183:176] give the anchor grid table word (``tab_index``), bits
  [199:184] the grid cell's x origin and bits [215:200] its y origin, both
  signed, in L. Bits [255:216] are ignored.

Anchor grid table word
  One 128-bit word holds the template of anchor a in bits [63:0] and of
  anchor b in bits [127:64]. A template T holds:

  +--------+-------+----------+-----------------------------+
  | Field  | Bits  | Type     | Unit                        |
  +========+=======+==========+=============================+
  | w_a    | 9:0   | unsigned | 4 L                         |
  +--------+-------+----------+-----------------------------+
  | l_a    | 19:10 | unsigned | 4 L                         |
  +--------+-------+----------+-----------------------------+
  | h_a    | 29:20 | unsigned | 4 L                         |
  +--------+-------+----------+-----------------------------+
  | z_a    | 39:30 | signed   | 4 L                         |
  +--------+-------+----------+-----------------------------+
  | diag_a | 49:40 | unsigned | 4 L, written by software as |
  |        |       |          | sqrt(w_a^2 + l_a^2) rounded |
  +--------+-------+----------+-----------------------------+
  | t_a    | 57:50 | unsigned | heading, 1/256 of a turn    |
  +--------+-------+----------+-----------------------------+
  | x_off  | 60:58 | signed   | 32 L                        |
  +--------+-------+----------+-----------------------------+
  | y_off  | 63:61 | signed   | 32 L                        |
  +--------+-------+----------+-----------------------------+

Box record
  Every candidate, kept box and output box uses one 128-bit record.

  +-------+---------+----------+-----------------------------------------+
  | Field | Bits    | Type     | Unit                                    |
  +=======+=========+==========+=========================================+
  | class | 127:126 | unsigned | 0 to 3                                  |
  +-------+---------+----------+-----------------------------------------+
  | score | 125:118 | unsigned | class score plus 128 (offset binary)    |
  +-------+---------+----------+-----------------------------------------+
  | x     | 117:102 | signed   | L                                       |
  +-------+---------+----------+-----------------------------------------+
  | y     | 101:86  | signed   | L                                       |
  +-------+---------+----------+-----------------------------------------+
  | z     | 85:70   | signed   | L                                       |
  +-------+---------+----------+-----------------------------------------+
  | w     | 69:58   | unsigned | L, across the heading                   |
  +-------+---------+----------+-----------------------------------------+
  | l     | 57:46   | unsigned | L, along the heading                    |
  +-------+---------+----------+-----------------------------------------+
  | h     | 45:34   | unsigned | L                                       |
  +-------+---------+----------+-----------------------------------------+
  | cos   | 33:22   | signed   | 1/1024                                  |
  +-------+---------+----------+-----------------------------------------+
  | sin   | 21:10   | signed   | 1/1024                                  |
  +-------+---------+----------+-----------------------------------------+
  | r     | 9:0     | unsigned | 4 L, bounding-circle radius, rounded up |
  +-------+---------+----------+-----------------------------------------+

In the formulas below, ``>>>`` is an arithmetic shift right (a floor), ``>>``
a logical one, and every intermediate value is exact. ``sat16`` clamps to
-32768 to 32767.

Anchor decoder
--------------

Each of the two lanes decodes one anchor a cycle. For an anchor with template T
read from word ``tab_index``:

1. The class c is the index of the highest of the four scores, the lowest index
   winning a tie, and s is that score. The anchor is dropped when s is less
   than the frame's threshold of class c (a signed comparison).
2. The anchor origin is xa = cell_x + 32 x_off and ya = cell_y + 32 y_off.
3. The centre is

   - x = sat16(xa + ((dx diag_a + 8) >>> 4))
   - y = sat16(ya + ((dy diag_a + 8) >>> 4))
   - z = sat16(4 z_a + ((dz h_a + 8) >>> 4))

4. The size uses the exponent table E[d] = floor(256 exp(d/32) + 0.5) for d
   from -128 to 127 (5 to 13,547):

   - w = min(4095, (w_a E[dw] + 32) >> 6)
   - l = min(4095, (l_a E[dl] + 32) >> 6)
   - h = min(4095, (h_a E[dh] + 32) >> 6)

5. The heading index is t = (t_a + dt) mod 256. The cosine table is
   C[i] = floor(1024 cos(2 pi i / 256) + 0.5), and cos = C[t],
   sin = C[(t - 64) mod 256].
6. The radius is r = (max(w, l) + ((min(w, l) + 1) >> 1) + 7) >> 3. Because
   max + min/2 is at least the diagonal, the circle contains the box.
7. The record takes class c and score s + 128.

The tables are generated by ``rtl/tables/gen_tables.py`` into
``rtl/decoder_tables.sv``. The decoder pipeline has six to eight stages, one
table read among them. A beat's ``tlast`` travels down the lanes with it.

Candidate router and class queues
---------------------------------

The router receives both lanes in one cycle, lane a first. It steers each
candidate to its class's queue, which lives in that class's heap unit. A
candidate is dropped at the router when its class's heap reports ``full`` and
its score is at most the heap's ``drop_bound``. Each queue takes up to two
candidates a cycle, in lane order, and holds four. The router stalls the decoder
whenever any class queue has fewer than two free entries, whether or not the
beat holds a candidate of that class, so that the stall depends on registers
alone.

Top-k heaps
-----------

Each class has one heap unit with one 256x32 heap macro and one 256x128 box
macro. The frame's top-k value k lies from 1 to 256. Entries hold an 8-bit
score and an 8-bit slot. The algorithm below, tie handling included, decides the
order of equal scores, and both the model and the RTL follow it step by step.
H[1..n] is a 1-based array, n the number of entries, box[] the box macro.

Insertion of a candidate with score s (in arrival order)::

    if n < k:
        n = n + 1; H[n] = (s, n - 1); box[n - 1] = record; sift_up(n)
    elif s > H[1].score:
        box[H[1].slot] = record; H[1].score = s; sift_down(1, n)
    else:
        discard

    sift_up(i):    while i > 1 and H[i].score < H[i/2].score:
                       swap H[i], H[i/2]; i = i/2
    sift_down(i, m): loop
                       c = 2i; if c > m: stop
                       if c + 1 <= m and H[c+1].score < H[c].score: c = c + 1
                       if H[c].score < H[i].score: swap H[c], H[i]; i = c
                       else: stop

Sort, once INGEST has ended::

    for m = n down to 2: swap H[1], H[m]; sift_down(1, m - 1)

H[1..n] then holds the candidates in order of non-increasing score. In
SUPPRESS the heap unit streams box[H[1].slot], box[H[2].slot], and so on.

Storage
  Entry e lies in word e/2 of the heap macro, in the low half when e is even
  and the high half when it is odd, so word e holds the two children of entry
  e. Entries 1, 2 and 3 and the last, partly filled word are also held in
  registers, so that no write needs a read of its own.

Rate
  One insertion takes at most 16 cycles on its deepest path, append or
  replacement. The heap unit writes its cycle-by-cycle schedule in
  ``doc/heap_schedule.rst``.

Drop bound
  ``drop_bound`` never exceeds the heap's true minimum. While an append that
  fills the heap is in progress, the bound is the lower of the root and the new
  score. While a replacement sifts down, the bound keeps the old root until the
  new root is known. ``full`` is high once n equals k.

Suppression
-----------

Kept-list memory
  The two 64x256 macros form one memory of 128 words, word w in macro w[6] at
  address w[5:0]. A word holds two boxes, the even one in bits [127:0]. Classes
  are suppressed in turn, 0 to 3. Class c's list starts at word ``base[c]``,
  with base[0] = 0 and base[c+1] = base[c] + ceil(count[c] / 2). Box b of the
  list lies in word base[c] + b/2, in the half b mod 2. A candidate that would
  be kept when its position lies beyond word 127 is dropped and counted in
  ``DROPPED``, and so is every later candidate of the frame, without a test.

Order
  For each candidate, taken from its heap in order, the suppressor reads the
  class's kept words one a cycle and tests each box below ``count[c]`` against
  the candidate. The filler half of the last word is never tested. A candidate
  of a class with no kept box is kept at once.

Pipeline
  Cycles count from the edge (0) at which a kept-list read address is
  registered.

  +------+--------------------------------------------------------------------+
  | Edge | Step                                                               |
  +======+====================================================================+
  | 0    | read address and ``ce_in`` registered                              |
  +------+--------------------------------------------------------------------+
  | 1    | macro's own read register                                          |
  +------+--------------------------------------------------------------------+
  | 2    | read data registered beside the macro, with the prefilter's first  |
  |      | stage (differences, magnitudes and radius sum)                     |
  +------+--------------------------------------------------------------------+
  | 3    | prefilter second stage (sum of squares, rs^2, box test) registered |
  +------+--------------------------------------------------------------------+
  | 4    | prefilter verdict and dispatch: start and box registered in the    |
  |      | suppressor                                                         |
  +------+--------------------------------------------------------------------+
  | 5    | the engine samples start and stores the box                        |
  +------+--------------------------------------------------------------------+
  | 24   | latest flag register in the engine                                 |
  +------+--------------------------------------------------------------------+
  | 25   | keep decision: OR of all flags, kept-list write in the same cycle  |
  +------+--------------------------------------------------------------------+

  The flag of a word therefore comes at most 24 cycles after its read, the
  registered read included.

Prefilter
  For candidate C and kept box K: dx = x_C - x_K and dy = y_C - y_K (17 bits),
  ax = abs(dx) >> 2 and ay = abs(dy) >> 2, rs = r_C + r_K. The pair passes when
  ax <= rs, ay <= rs and ax^2 + ay^2 <= rs^2. A rejected pair settles at the
  prefilter and takes no engine. A pair whose circles overlap always passes.

Dispatch
  A word is dispatched at edge 4 only when the number of its passing boxes is at
  most the number of free engines, the lowest-numbered free engines taking the
  even box first. An engine is free when it is neither busy nor holding a start
  registered at the previous edge. Otherwise the word and every younger word in
  flight are discarded, and the read address steps back to the discarded word,
  so words are dispatched strictly in order. The discarded word's new read is
  registered at the discard edge, and its deadline counts from that read.

Keep decision
  A raised flag suppresses the candidate at once, and every pair still in
  flight is aborted, including a start that its engine would sample at the
  abort edge. With every valid kept box dispatched or rejected, every engine
  idle, no start waiting in the suppressor's dispatch register and no flag
  raised, the candidate is written at position count[c], and count[c] rises by
  one. The word is written whole: when count[c] is odd, its even half comes from
  a register copy of the last kept box, and when count[c] is even its odd half
  is zero. The decision is the OR of the engines' registered flags, and nothing
  is registered between it and the macro's pins.

Overlap engine
--------------

An engine takes the frame's overlap limit ``lim`` (0 to 255, meaning lim/256),
the candidate C, and one kept box K. Its flag is raised when the estimated 3D
intersection over union of C and K exceeds lim/256. An engine whose pair starts
(``start`` sampled) at edge E registers its flag and pulses ``done`` at edge E +
19. Its next pair can be dispatched at edge E + 20 and starts at E + 21.

The bird's-eye intersection is measured on a lattice of 8 x 8 points placed at
the cell centres of one box, A, and counted where they fall inside the other
box, B. The count is exact for the lattice, so the area error is under one
lattice cell (1/64 of A) for each cell that the edge of B crosses.

1. A is C when w_C + l_C <= w_K + l_K, else K. B is the other box.
2. dx = x_A - x_B and dy = y_A - y_B.
3. cd = cos_A cos_B + sin_A sin_B and sd = sin_A cos_B - cos_A sin_B, then
   cdr = (cd + 128) >>> 8 and sdr = (sd + 128) >>> 8.
4. Du = dx cos_B + dy sin_B and Dv = dy cos_B - dx sin_B, then
   du = clamp((Du + 8) >>> 4) and dv = clamp((Dv + 8) >>> 4), where clamp
   limits a value to -2^19 to 2^19 - 1.
5. ei = (l_A cdr + 512) >>> 10, ej = (w_A sdr + 512) >>> 10,
   fi = (l_A sdr + 512) >>> 10, fj = (w_A cdr + 512) >>> 10.
6. For i and j from 0 to 7:
   Q = du + (2i - 7) ei - (2j - 7) ej and
   R = dv + (2i - 7) fi + (2j - 7) fj.
   The point is inside when -32 l_B <= Q <= 32 l_B and
   -32 w_B <= R <= 32 w_B. cnt is the number of points inside (0 to 64).
7. The height overlap is ho2 = max(0, min(2 z_A + h_A, 2 z_B + h_B) -
   max(2 z_A - h_A, 2 z_B - h_B)), in units of L/2.
8. With w4 = w >> 2, l4 = l >> 2, h4 = h >> 2 for each box, and hoq = ho2 >> 3:
   P = w4_A l4_A hoq (256 + lim), Y = 64 lim (w4_A l4_A h4_A + w4_B l4_B h4_B).
9. flag = cnt P > Y.

Q and R are coordinates in B's frame in units of L/64. The lattice point (i, j)
of A lies at (2i - 7)/16 of A's length along its heading and (2j - 7)/16 of its
width across it. The clamp in step 4 changes no result, because a clamped
point lies outside B whatever its lattice offset. An overlap exactly at the
limit leaves the flag low.

Merger
------

The merger sends the kept boxes of the four classes as one list in
non-increasing score order. Among equal scores, the lower class goes first, and
within a class the list order holds. ``m_axis_tlast`` marks the last box. A
frame with no kept box sends the empty record alone, with ``tlast``.

Registers
---------

APB3, 32-bit, in the ``pclk`` domain. The block decodes ``apb_paddr[11:2]``
and ignores ``apb_paddr[1:0]``. Addresses not listed read 0 and ignore writes,
with OKAY. Bits outside a register's fields read 0 and ignore writes. TAB_CMD
reads 0, and writes to read-only registers are ignored, with OKAY.

+--------+--------------+------+------------+------------------------------------------------+
| Offset | Name         | Type | Reset      | Fields                                         |
+========+==============+======+============+================================================+
| 0x000  | ID           | RO   | 0x4E4D5301 | block identifier                               |
+--------+--------------+------+------------+------------------------------------------------+
| 0x004  | THRESH       | RW   | 0x00000000 | [8c+7:8c] class c score threshold, signed      |
+--------+--------------+------+------------+------------------------------------------------+
| 0x008  | TOPK         | RW   | 0x000000FF | [7:0] k - 1                                    |
+--------+--------------+------+------------+------------------------------------------------+
| 0x00C  | OVERLAP      | RW   | 0x00000080 | [7:0] overlap limit lim, in 1/256              |
+--------+--------------+------+------------+------------------------------------------------+
| 0x010  | STATUS       | RO   | 0          | [2:0] phase, [4] core configuration loaded,    |
|        |              |      |            | [5] core domain in reset                       |
+--------+--------------+------+------------+------------------------------------------------+
| 0x014  | FRAMES       | RO   | 0          | frames completed since rst_n                   |
+--------+--------------+------+------------+------------------------------------------------+
| 0x018  | DROPPED      | RO   | 0          | candidates dropped for a full kept-list memory |
|        |              |      |            | in the last frame                              |
+--------+--------------+------+------------+------------------------------------------------+
| 0x01C  | KEPT         | RO   | 0          | boxes sent in the last frame                   |
+--------+--------------+------+------------+------------------------------------------------+
| 0x020  | ENGINE_BUSY  | RO   | 0          | cycles of the last SUPPRESS in which every     |
|        |              |      |            | engine was busy                                |
+--------+--------------+------+------------+------------------------------------------------+
| 0x024  | SUPPRESS_CYC | RO   | 0          | cycles of the last SUPPRESS                    |
+--------+--------------+------+------------+------------------------------------------------+
| 0x040  | TAB_ADDR     | RW   | 0          | [7:0] anchor grid table word                   |
+--------+--------------+------+------------+------------------------------------------------+
| 0x044  | TAB_DATA0    | RW   | 0          | table word bits [31:0]                         |
+--------+--------------+------+------------+------------------------------------------------+
| 0x048  | TAB_DATA1    | RW   | 0          | bits [63:32]                                   |
+--------+--------------+------+------------+------------------------------------------------+
| 0x04C  | TAB_DATA2    | RW   | 0          | bits [95:64]                                   |
+--------+--------------+------+------------+------------------------------------------------+
| 0x050  | TAB_DATA3    | RW   | 0          | bits [127:96]                                  |
+--------+--------------+------+------------+------------------------------------------------+
| 0x054  | TAB_CMD      | WO   |            | write 1: TAB_DATA to word TAB_ADDR;            |
|        |              |      |            | write 2: word TAB_ADDR into TAB_DATA           |
+--------+--------------+------+------------+------------------------------------------------+

DROPPED, ENGINE_BUSY and SUPPRESS_CYC restart when a frame enters SUPPRESS and
count that frame. KEPT takes its count when the frame enters MERGE.

The crossing rules, the outcome of every access that meets a frame or a reset,
and the reset lengths are given in ``doc/interface.rst``.

Units
-----

+----------------------+-------------------------------------------------------------+
| Module               | Function                                                    |
+======================+=============================================================+
| ``axis_input``       | skid buffer and beat register beside the west pins          |
+----------------------+-------------------------------------------------------------+
| ``anchor_decoder``   | two lanes, anchor grid table, exponent and heading tables   |
+----------------------+-------------------------------------------------------------+
| ``candidate_router`` | class steering and drop against the heaps' bounds           |
+----------------------+-------------------------------------------------------------+
| ``topk_heap``        | class queue, heap, box storage, sort and candidate stream   |
+----------------------+-------------------------------------------------------------+
| ``suppressor``       | candidate fetch, kept-list read, prefilter, dispatch, keep  |
|                      | decision, kept-list memory and its read port for the merger |
+----------------------+-------------------------------------------------------------+
| ``overlap_engine``   | lattice intersection, height overlap, limit comparison      |
+----------------------+-------------------------------------------------------------+
| ``box_merger``       | four-way merge onto ``m_axis``                              |
+----------------------+-------------------------------------------------------------+
| ``frame_control``    | phase sequence and frame configuration                      |
+----------------------+-------------------------------------------------------------+
| ``apb_regs``         | APB registers, table staging, ``pclk`` side of the crossing |
+----------------------+-------------------------------------------------------------+
| ``config_sync``      | ``clk`` side of the crossing, core configuration copy       |
+----------------------+-------------------------------------------------------------+
| ``clock_reset``      | group clock muxes, reset synchronizers, test bypass         |
+----------------------+-------------------------------------------------------------+
| wrappers             | ``sram_256x128``, ``sram_256x32``, ``sram_64x256``,         |
|                      | ``clock_gate``, ``clock_mux``, ``sync_cell``                |
+----------------------+-------------------------------------------------------------+

The module ports are listed in ``doc/units.rst``.

Clocks and resets
-----------------

+--------------------+--------+-------------------------------------------+
| Clock              | Period | Reaches                                   |
+====================+========+===========================================+
| ``clk``            | 1.0 ns | every unit but ``apb_regs``, through four |
|                    |        | group muxes                               |
+--------------------+--------+-------------------------------------------+
| ``pclk``           | 10 ns  | ``apb_regs``, asynchronous to ``clk``     |
+--------------------+--------+-------------------------------------------+
| ``scan_clk0`` to 3 | 4 ns   | the four scan groups in shift, and every  |
|                    |        | group (``scan_clk0``) in capture          |
+--------------------+--------+-------------------------------------------+

``clk`` reaches four clock muxes beside the clock pins, one for each scan
group. Each unit instance belongs to one group and takes that group's clock.
CTS balances the four group trees to one insertion delay, because many paths
run between groups. The ``pclk`` flops take their own mux, which selects group
2's test clock in test mode.

The clock tree stage builds the trees so that every mode sees the same
balance:

- Every buffer that balances one group against the others stands behind the
  group's mux, so it delays the scan clocks as well as ``clk``.
- The ``pclk`` tree gets a chain of buffers behind its mux until its delay
  from the mux output matches the group trees' mean. In capture, and for
  group 2 in shift, the APB flops and the core then share one balanced clock.
  In func the two clocks are asynchronous, so the ``pclk`` tree reaches its
  flops about 120 ps ahead of ``clk``'s.
- Each SRAM macro takes a buffer of its own, fed three levels above the
  nearest leaf of its group, so the macro is clocked slightly ahead of its
  flops. That helps the read paths out of the macro and the hold of its
  inputs.
- Inside a group, the leaves are balanced against the group's mean, with
  the clock gates' branches treated like any other. A leaf whose registers
  spread over more than 30 um is split, registers that hang on a branch net
  get a leaf of their own, the tree builder's delay chains are shortened
  where their registers arrive late, and early leaves get delay buffers. This
  is done on placement estimates in the clock tree stage and again on the
  global routes in the global routing stage, whose routes the detailed router
  follows.
- Every clock pin drives its muxes through one buffer of the same size, and
  every other input port has a buffer beside its pin.

The group means of the ``clk`` trees must lie within 30 ps of each other at
every corner in func and capture, the same bound that sign-off puts on the
registers of the port paths. The mean is taken over every flop, latch and SRAM
clock pin of the group. Inside a group, the registers' clock arrivals must lie
within 50 ps of each other at the slow corner, because that skew sets both
the setup loss on the suppression loop and the hold buffers on the shift
links. The SRAMs are left out of that bound, since they are clocked ahead on
purpose.

+-------------+-----------+---------+-------------------------------------------+
| Mode        | test_mode | scan_en | Group k clock                             |
+=============+===========+=========+===========================================+
| ``func``    | 0         | 0       | ``clk``                                   |
+-------------+-----------+---------+-------------------------------------------+
| ``shift``   | 1         | 1       | ``scan_clk{k}``, rising at k ns of a 4 ns |
|             |           |         | period                                    |
+-------------+-----------+---------+-------------------------------------------+
| ``capture`` | 1         | 0       | ``scan_clk0``                             |
+-------------+-----------+---------+-------------------------------------------+

Each reset pin feeds two synchronizers of its own domain. The first asserts at
once and releases on the second clock edge, and it gates the port handshakes
(``s_axis_tready``, ``m_axis_tvalid``, ``apb_pready``). The second samples the
pin through two flops, so it asserts and releases on the clock, and it drives
every synchronous reset of the domain. No flop can therefore take a reset a
cycle ahead of its neighbours. In test mode every reset output follows its pin.
The minimum reset lengths and the behaviour of each reset are given in the
interface description.

The configuration crossing uses quasi-static buses and one four-phase request
and acknowledge, each synchronized by two flops on the receiving side. A
request is one of: load the configuration, write a table word, read a table
word, read a status word. After either reset ends, the APB side reloads the
core copy in full, so the copy never depends on the writes that came before.

Scan
----

Every flop but the reset synchronizers' asynchronous ones is a scan flop. The
flow swaps each flop for an SDFH cell, whose QN output inverts the chain, and
stitches 16 chains after global placement. A chain takes the flops in group
order g0, g1, g2, g3 and in placement order within a group, and the flop list
is cut into 16 runs of equal length. A chain therefore crosses only into the
next-later group, through one DLL lockup latch (placed as DLLx1, which repair
may upsize) clocked by the earlier group,
which holds its data for half a shift cycle. The wrappers hold the macros'
``ce_in`` and ``we_in`` low in test mode. Clock gates take ``scan_en`` on their
test enable.

Each group holds 23 to 27% of the scan flops. The assignment of unit
instances to groups stands in the top level and is reported by the scan stage.

Floorplan
---------

The outline is a rectangle of 1.4 to 1 whose placement area holds the routed
cells at 55% utilization, the middle of the 54 to 56% that the floorplan check
accepts on the final layout. The placement area excludes the macros, their
3 um halos and the keep-out. The floorplan stage sizes the outline from the
routed cell area measured on run r10, because the synthesized netlist grown by
a fixed factor left that run at 51.0%.

+---------------------------------------------+-------------------+
| Quantity                                    | Value             |
+=============================================+===================+
| routed cell area (run r10)                  | 13,877 um2        |
+---------------------------------------------+-------------------+
| placement area (/ 0.55)                     | 25,231 um2        |
+---------------------------------------------+-------------------+
| macros                                      | 11,539 um2        |
+---------------------------------------------+-------------------+
| halos                                       | 5,587 um2         |
+---------------------------------------------+-------------------+
| keep-out with its halo                      | 1,296 um2         |
+---------------------------------------------+-------------------+
| halo outside the die (run r10)              | -644 um2          |
+---------------------------------------------+-------------------+
| die, at most 43,460 um2                     | 245.4 x 175.2 um  |
+---------------------------------------------+-------------------+

The anchor table stands in the north-west corner with its pins toward the
decoder, and the four heap macros stand east of it in two columns that face
each other across a channel. The four candidate-box macros form a south row of
two mirrored pairs. The two kept-list macros stand in one column east of the
keep-out with their pins facing west, toward the suppressor. Every macro is R0
or MY. The keep-out, 30 x 30 um, is centred at half the width and a third of
the height down from the north edge. It carries a placement blockage and
routing blockages on M1 to M5.

The six clock pins share a 6 um span of the south edge, just east of the box
row. The floorplan stage places the four test muxes, the four group muxes and
the ``pclk`` mux side by side in the three rows above those pins and fixes
them, so the nets from the pins to the muxes are equally short and the
balance built behind the group muxes holds in every mode.

Signals and clocks route on M2 to M7. The grid has M1 and M2 rails, M5 and M6
straps on a 2.7 um pitch, M7 straps, and pairs of M8 and M9 straps every
6.25 um. The bumps stand on a 50 um pitch over the block, with VDD and VSS
alternating, and are modelled as sources on the M9 straps under each bump.

RTL freeze
----------

The RTL is frozen at commit 4f0f0fd, whose netlist the first routed run (r07)
implements. From then on an RTL change needs a reason from a report, a review
finding or a failing test.

+------------------------------+------------------------------------------------------------+
| Change                       | Reason                                                     |
+==============================+============================================================+
| The suppressor's macro       | Sign-off of run r10 missed func setup by 47.6 ps at SS on  |
| select ``read_macro`` is     | 63 endpoints, every one from ``read_macro`` through eight  |
| kept in eight copies, one    | buffers to ``mrd_data``: one register drove the 256        |
| for each 32-bit slice of the | multiplexers of the read word and the prefilter. Each copy |
| read word, each an instance  | is an instance of its own, because synthesis merges equal  |
| of ``select_register``       | registers of one module.                                   |
+------------------------------+------------------------------------------------------------+

