Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was raised later from the
same two documents. Each row below is a fault that was shown with a concrete
case, the fix that the specification now carries, and the test or run that
covers it. No requirement was eased.

+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| ID    | Failing case                      | Severity | Fix                                      | Covered by                                |
+=======+===================================+==========+==========================================+===========================================+
| DR-1  | Four engines and six kept boxes   | high     | A word is dispatched only to engines     | bench run ``edges``, case                 |
|       | that all pass the prefilter: the  |          | free at its dispatch edge. Otherwise it  | ``stacked kept boxes``; the flag-deadline |
|       | third word's flags would come 44  |          | is discarded and read again, and its     | assertion in ``suppressor``               |
|       | cycles after its read.            |          | deadline counts from the new read.       |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-2  | A heap of 255 with root 50 takes  | medium   | An append that fills the heap sets the   | bench run ``edges``, case                 |
|       | an append of 10, and a later 30   |          | drop bound to the lower of the root and  | ``heap bound``                            |
|       | is dropped against the stale 50.  |          | the new score.                           |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-3  | Class 1 keeps one box, and the    | medium   | Only boxes below the class's kept count  | bench run ``edges``, case                 |
|       | other half of its word suppresses |          | are dispatched.                          | ``odd kept count``                        |
|       | a class 1 candidate.              |          |                                          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-4  | The kit's SRAM models OR a write  | note     | The project's own overwriting models,    | every bench run; gate simulation          |
|       | into the old word, and the        |          | named for each macro in the sign-off     |                                           |
|       | 64x256 has only a stub.           |          | configuration.                           |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-5  | An ``rst_n`` pulse alone leaves   | high     | After either reset, a full reload of the | bench runs ``reset_core``,                |
|       | the core copy at its defaults.    |          | core copy. After ``rst_n``,              | ``reset_apb``, ``reset_both``             |
|       |                                   |          | ``s_axis_tready`` waits for it.          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-6  | A one-beat frame ends INGEST      | high     | ``tlast`` travels down the decoder, and  | bench run ``edges``, case                 |
|       | before its candidates reach the   |          | INGEST ends when it has left the router  | ``one beat``                              |
|       | heaps.                            |          | with every queue and heap idle.          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-7  | A beat is accepted on the edge    | medium   | ``s_axis_tready``, ``m_axis_tvalid`` and | bench runs ``reset_core``,                |
|       | where the core reset takes        |          | ``apb_pready`` are gated by the          | ``reset_apb``, ``reset_both``             |
|       | effect.                           |          | asynchronously asserting reset.          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-8  | A replacement sifting down shows  | medium   | The drop bound keeps the old root until  | bench run ``flood``, compared with        |
|       | the new score as the bound, and   |          | the new root is known.                   | the model                                 |
|       | a valid candidate is dropped.     |          |                                          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-9  | Capture depends on four tester    | medium   | In capture every group mux selects       | capture-mode timing at SS and FF          |
|       | clocks aligned within the hold    |          | ``scan_clk0``.                           |                                           |
|       | slack.                            |          |                                          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-10 | The kept-list macros do not fit   | high     | Box macros in a south row, heap macros   | floorplan stage and                       |
|       | east of the keep-out.             |          | north-west, kept-list macros in one      | ``scripts/check_floorplan.py``            |
|       |                                   |          | column east of the keep-out.             |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-11 | The router's four queues are 37%  | high     | Each class queue lives in its own heap   | the scan stage's group report             |
|       | of the scan flops in one          |          | unit, and no instance holds over 10% of  |                                           |
|       | instance.                         |          | the scan flops.                          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-12 | The deepest insertion takes 17    | medium   | Root and children in registers, and a    | bench run ``flood``                       |
|       | cycles.                           |          | cycle-by-cycle schedule within 16.       | (``heap_insert_cycles``)                  |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-13 | The IR budget assumed a bump of   | medium   | Bumps as a VDD and VSS checkerboard on   | IR estimate on the placed database;       |
|       | each rail every 50 um.            |          | the 50 um pitch; the grid strengthened   | sign-off ``ir``                           |
|       |                                   |          | until the estimate reads under 2.4%.     |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-14 | The outline leaves out hold and   | medium   | The outline is sized from the final cell | utilization on the routed database        |
|       | repair buffers.                   |          | area, the synthesized area times the     |                                           |
|       |                                   |          | growth through routing.                  |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-15 | A discarded kept word is          | high     | When a word is discarded, every younger  | bench run ``edges``, case                 |
|       | overtaken by a younger word, the  |          | word in flight is discarded too, so      | ``stacked kept boxes``; the keep-decision |
|       | candidate is written before the   |          | words dispatch strictly in order; the    | assertion                                 |
|       | re-read word's flags, and an      |          | keep decision waits until every valid    |                                           |
|       | overlapping box is kept.          |          | kept box is dispatched and settled.      |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-16 | The next frame's first beat is    | high     | ``s_axis_tready`` falls at the edge that | bench run ``backpressure``,               |
|       | accepted into the current frame   |          | accepts the ``tlast`` beat and rises     | back-to-back frames                       |
|       | while INGEST drains.              |          | again in IDLE.                           |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-17 | Power averaged over phases in     | medium   | Power and IR take their activity from a  | bench run ``workload`` (ENGINE_BUSY       |
|       | which the engines are idle        |          | window within SUPPRESS, named by the     | check); the sign-off ``power``            |
|       | understates the busy engines'     |          | run's FIGURE lines, and the run checks   | window                                    |
|       | current.                          |          | the engines' occupancy there.            |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-18 | An asynchronously asserted reset  | high     | The core logic takes a reset that is     | bench runs ``reset_core``,                |
|       | reaches some flops a cycle ahead  |          | synchronized on assertion too; only the  | ``reset_apb``, ``reset_both``             |
|       | of others, and a half-reset write |          | port gates use the asynchronous output.  |                                           |
|       | corrupts an anchor table word.    |          |                                          |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
| DR-19 | One class of 100 separate boxes   | medium   | Classes are suppressed in turn into one  | bench run ``edges``, case                 |
|       | loses 36 of them while most of    |          | kept memory of 256 boxes, each class     | ``full kept memory``                      |
|       | the kept memory is empty.         |          | from the next free word; a drop happens  |                                           |
|       |                                   |          | only when the memory is full.            |                                           |
+-------+-----------------------------------+----------+------------------------------------------+-------------------------------------------+
