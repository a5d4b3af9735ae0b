======================
Bench mutant survivors
======================

The bench reaches 99.3 % of the RTL's lines (2,383 of 2,400) and 98.5 % of its
branches (907 of 921). It catches 27 of 30 drawn mutants, and the sign-off
command proves one more equivalent, and 15 of 20 in control logic with one set
aside, against bars of 26 and 14. The eight that survive are listed below,
each with its reason. Four of them are equivalent to the design for every
reset that the specification allows, as argued after the table. Figures are from ``signoff run --only
lock,design,bench,coverage,mutants`` on the testbench and RTL of commit
da7ae81.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 50

   * - Mutant
     - Place
     - Status
     - Run, or why no test at the ports sees it
   * - 1
     - ``tx_front_e`` start threshold, bit 5 of ``held`` stuck at 0
     - survives
     - ``held`` counts at most 27 words outside a FIFO clear, so only a clear's stale pointers could set bit 5
   * - 21
     - ``sram_sp`` of release bank 0, read register load stuck on
     - equivalent
     - every reader of bank 0 takes its data in the cycle after ``read_done``, when both versions load the same word
   * - 23
     - transmit reset synchronizer, second stage never reset
     - survives
     - the transmit ports go to /I/ one ``tx_clk`` edge later, and the specification gives no count of edges for that
   * - 92
     - ``tx_front_w`` core reset register stuck at 0
     - equivalent
     - only ``write`` differs, and only while the merge that reads it is itself in reset
   * - 99
     - ``rel_sched`` ``take_last`` reset to 1
     - equivalent
     - the first pick after reset is held off in a cycle in which no chain head can be ready yet
   * - 102
     - ``rel_copy`` lane 0, record index after the drain leaves record 0
     - survives
     - needs the next frame's first entry queued within three cycles of a discarded frame's last word, one cycle sooner than the receive framing allows
   * - 104
     - ``rel_pool`` return walk reads the first row's link too
     - survives
     - the rows of a copy that is not stored return to the pool about five cycles later, and the specification sets no time for that
   * - 105
     - ``rw_egress_w`` renumber pass event kept out of reset
     - equivalent
     - the one extra pulse reaches the counter while the counter is still held in reset

Mutant 12 of this draw, ``after_row[3]`` of the release chain of queue 7, is
the one that an earlier draw left surviving, and the workload run now catches
it.

Notation
--------

The arguments below count core clock edges. The reset registers of the core
modules (``rst``, ``core_rst``, the FIFO's ``wr_rst``) are all loaded with
``~core_rst_n`` of the core synchronizer on the same edge, so they share one
value. R(k) is that value after edge k. A reset sets R(k) = 1 for edges a to b
and 0 around them. The synchronizer releases on its second edge, so b ≥ a + 1
for any pulse on ``core_rst_n``, and the specified minimum of 1 us gives b − a
above 460 at 10G. A register written ``if (rst)`` takes its reset value at edge
k when R(k − 1) = 1.

1, transmit start threshold
---------------------------

``held`` is ``rd_level`` plus ``head_valid``. The merge's credit keeps the
transmit FIFO and the words on their way to it below 26, so outside a clear
``rd_level`` is at most 26 and ``held`` at most 27, whose bit 5 is 0. Only
while a side of the FIFO is cleared can the pointers jump, and then
``rd_level`` may read a larger value for a cycle or two, in which the
transmitter is being reset or flushed and the words it sends are those of an
aborted frame. No run of the bench makes the start decision differ there,
and this is not argued to be equivalent.

21, bank 0 read register
------------------------

A request to bank 0 in cycle c (a release read from ``read_hot_n[0]``, or a
descriptor fetch from ``fetch_gnt``) is registered into ``mem_ce`` at edge c + 1.
The macro reads at edge c + 2, so ``read_done`` is 1 in cycle c + 2, and ``rdata``
is loaded at edge c + 3. The design and the mutant load the same ``mem_rdata``
there. Bank 0's ``rdata`` has two readers. ``rel_sched`` uses it through
``arrive_data`` only when ``tag_valid[2]`` and ``tag_bank_hot[0]`` are set, which
follow ``issue`` by three edges, the same as the bank. ``rel_queues`` uses it as
``fetch_data`` when ``tag_valid[2]`` follows ``fetch_gnt`` by three edges. It loads
``load_data`` through a gate enabled by that flag, and the first stage of
``u_load_cmp`` on the same edge, whose result ``load_due`` is read only with
``load_valid`` in the next cycle. Every use of ``rdata`` therefore falls in a
cycle after ``read_done`` was 1. In the other cycles the mutant holds other
data, often the macro's undefined output, and nothing reads it. An
instrumented copy of the bench, kept out of the repository, checked this over
all twelve runs and found no exception in about 2,500 uses.

23, transmit reset synchronizer
-------------------------------

With ``sync_q1`` never reset, ``tx_rst_n_s`` falls at the first ``tx_clk`` edge
after ``tx_rst_n`` falls instead of at once. ``tx_front`` registers it into
``tx_rst``, so its encoder sends /I/ from the third ``tx_clk`` edge instead of the
second, and the frame in flight sends one more word before it is cut. During
the reset both stages hold 0, as ``sync_q1`` reloads ``sync_q0`` at every edge, so
the release falls on the same edges as in the design. Section 8 of the
interface specification asks for /I/ during the reset but gives no number of
``tx_clk`` edges from ``tx_rst_n`` falling to the first /I/. The bench accepts six
port cycles. No check at the ports can tell two edges from three without such
a figure.

92, core reset of the westbound transmit front
----------------------------------------------

``core_rst`` and the FIFO's ``wr_rst`` are loaded from ``~core_rst_n`` on the same
edge, so ``wr_ready`` is 0 whenever ``core_rst`` would be 1. ``taking`` is cleared
by ``~wr_ready``, and ``push``, hence ``ev_frame``, is 0 while ``wr_ready`` is 0.
Those registers agree. ``write`` after edge k is ``in_valid`` in the mutant and 0
in the design for k from a + 1 to b + 1. The merge loads it into
``tx_write_seen`` at edge k + 1, which is cleared by the merge's own reset for k
≤ b. At k = b + 1 the mutant's ``write`` holds ``in_valid`` after edge b, the
``out_valid`` register of ``rw_egress``, which its reset cleared at edge b because
R(b − 1) = 1. Both versions give ``tx_write_seen`` = 0 there, and the credit
count never differs.

99, first pick after reset
--------------------------

``take_last`` is read only by ``first_valid``, which after edge k + 1 is 0 when
R(k) = 1 and otherwise ``ready_any & ~restart & ~take_last`` of the cycle after
edge k. The mutant's ``take_last`` after edge k is 1 when R(k − 1) = 1, so it
can matter only at k = b + 1. ``ready_any`` is an OR of ``head_ok & head_due``
over the chains. The chains take their reset a cycle late through ``chain_rst``,
so ``head_ok`` after edge k is 0 when R(k − 2) = 1. At k = b + 1, R(b − 1) = 1,
so every ``head_ok`` is 0, ``ready_any`` is 0, and ``first_valid`` is 0 in both
versions. From edge b + 2 on, ``take_last`` follows ``take`` in both. This holds
for the shortest pulse that the synchronizer can give.

105, renumber pass event in reset
---------------------------------

The mutant's ``ev_renum_pass`` after edge k is ``renumber & foreign`` of the cycle
before, where the design has 0 for R(k − 1) = 1. ``renumber`` needs
``stage_valid[4]``, which is 0 after edge k − 1 when R(k − 2) = 1. The two
differ only at k = a + 1, for one cycle. ``cfg_core`` samples the pulse into
``events_q`` at edge a + 2 and adds it to the counter at edge a + 3, where the
counter's gated register loads ``low_sum & ~rst`` with R(a + 2) = 1, so it is
cleared as in the design, and ``carry`` is cleared with it. A pulse of exactly
two edges would let the mutant count one pass after the reset. The specified
minimum of 1 us holds the reset for hundreds of edges, so every legal reset
gives equal counters.

102, record index of the lane 0 drain
-------------------------------------

The mutant gives ``d_idx_next`` = 0 instead of 1 only in a cycle in which
``drain_done`` is 1 with ``d_idx`` = 0. The drain's view registers (``view_valid``,
``view_known``, ``view_copy``, ``view_ended``, ``view_over``, ``view_count``) and
``d_last`` then show record 0 for one cycle X, after which they show record 1
again. The drain acts in X only if an entry of the next frame B is queued
(``d_has_entry`` needs ``q_count`` ≠ 0). A wrong action that reaches the ports
needs the finished frame A to be discarded (known and not copied) while B is
copied, so that B's first entry is dropped. For A's last word in cycle t,
``ended_last`` is 1 in t + 1, ``view_ended`` in t + 2, and ``d_exhausted`` in t + 3,
so X is t + 4 at the earliest. B's first entry is queued with B's second data
word, which arrives at least two port words after A's last word. That shortest
case is a frame ended by the next frame's /S/. Two port words are six core
cycles at three a word, and a stop of the core clock shortens at most one of
the two intervals to a single cycle. B's entry is therefore queued in t + 4 at
the earliest and counted from t + 5, one cycle too late for X. A drain held by
the done stage does not help. Record 1 is then still held by the frame in the
done stage, so B can start only on that frame's hand-over, the cycle in which
A's drain also finishes. In all twelve runs the instrumented copy of the bench
found lane 0's first entry at least three cycles after the end of a drain.
What is left is a delay of A's own drain by write arbitration in the cycles
after its last word, which the ports do not control, and a row taken for a B
that turns out not to be copied, which returns to the pool at B's hand-over.
Neither can be placed by a test at the ports.

104, return walk
----------------

The mutant also reads the link of a return's first row, which holds the
chain's frame link and is not needed. ``walk_step`` waits for that read, about
five cycles through the link table's read pipeline, then takes ``ret_second`` as
the design does, so the same rows return in the same order. Rows of a copy
that is not stored reach the free map about five cycles later per return. This
shows at the ports only as a copy dropped for want of a row in those few
cycles, or as a ``FREE_ROWS`` value that the 40-cycle mirror happens to catch.
Section 4.4 of the interface specification sets no time by which the rows of a
dropped copy are free again, so no check at the ports can require the earlier
return.
