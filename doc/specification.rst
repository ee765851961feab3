GPMR specification
==================

GPMR reorders the merge candidates of a coding unit that is coded in geometric partitioning mode. For every unit it interpolates the reference template of up to eight uni-prediction candidates, takes absolute differences against the unit's own reconstructed template, and folds them into running costs along the top and left edges. For each of the 64 split modes it then orders the candidates by their cost on part A and on part B, and ranks the split modes by the cost of their best pair of distinct candidates. When the entropy decoder signals a split index and two merge indices, the block looks them up in the ranked tables and sends both candidates' motion and the split mode to the blender.

The decoder carries two instances, one per inter pipeline. Each is one flat block, ``gpmr``, on ASAP7, sold in two speed grades from one database and one GDS: 1.1 GHz (level ``gpmr``) and 1.2 GHz (level ``gpmr_1200``). The ports, link formats and registers are given in the interface description (GPMR interface). This document gives the function, the pipeline and the implementation figures that verification needs. It describes release 3.1, in which every SRAM macro is clocked only on its access cycles (Macro clocks) and each reset reaches the registers only on a clock edge (Clocks, resets and modes). Figures measured on a built database say which release's database they come from.

Data formats
------------

Sample depth
~~~~~~~~~~~~

Samples are 8 bits on every link and in every store, and the block serves 8-bit video only. The merge indices in the bitstream refer to the order that the encoder computed at the stream's own depth, and a candidate order computed on samples rounded from 10 bits can differ from it, so a 10-bit stream must not be reordered by this block.

Units
~~~~~

A unit is W x H samples with W and H in {8, 16, 32, 64} and W/H between 1/4 and 4. Its template is the four rows above the unit (template rows 0 to 3, row 3 next to the unit), W samples each, and the four columns left of it (template columns 0 to 3, column 3 next to the unit), H samples each. A unit on the top or left picture boundary has no template on that side. The unit header states which edges are present. An edge of length N means the top edge with N = W or the left edge with N = H.

Reference strips
~~~~~~~~~~~~~~~~

Each candidate's reference arrives as one strip per present edge, top strip first. A strip is five lines. Top-strip lines are reference rows and left-strip lines are reference columns, which the motion-compensation cache reads out column by column. Line l of a top strip is the reference row that is l rows below the row four rows above the unit's first row displaced by the integer part of the vertical motion. Line l of a left strip is the reference column that is l columns right of the column four columns left of the unit's first column displaced by the integer part of the horizontal motion.

Each line starts at the 16-sample-aligned position at or before the first sample that the edge needs, and carries max(2, N/16 + 1) beats of 16 samples. Within a line, aligned sample s is the sample at offset s from that start, and word w holds aligned samples 8w to 8w + 7, so a line has at most 10 words. Word 3 of an 8-sample edge is sent but never read. The first needed sample lies at the edge's alignment a, which is

* top edge: a = (4 x[3:2] + mv_x[7:4]) mod 16,
* left edge: a = (4 y[3:2] + mv_y[7:4]) mod 16,

where x[3:2] and y[3:2] are bits 3 and 2 of the unit's picture position (given in the header, since a unit lies on the 4-sample grid) and mv_x, mv_y are the candidate's motion in 1/16 sample. The integer part of a motion is floor(mv / 16), which is mv >> 4 in two's complement, and its phase is mv[3:0].

Current template
~~~~~~~~~~~~~~~~

The current template arrives as its four top rows (row 0 first), W/8 beats each, and then its four left columns (column 0 first), H/8 beats each, eight samples a beat. An absent edge sends nothing.

Cost computation
----------------

Interpolation
~~~~~~~~~~~~~

Interpolation is bilinear at 1/16 sample. For edge position p (0 to N - 1) of template line r (0 to 3), with s = a + p, the four reference samples are A = line r sample s, B = line r sample s + 1, C = line r + 1 sample s and D = line r + 1 sample s + 1. The fraction along the line, f_a, and across the lines, f_c, are the candidate's phases:

============ ============== ==============
Edge         f_a            f_c
============ ============== ==============
top          mv_x[3:0]      mv_y[3:0]
left         mv_y[3:0]      mv_x[3:0]
============ ============== ==============

The interpolated value keeps four fractional bits::

    h0 = (16 - f_a) * A + f_a * B
    h1 = (16 - f_a) * C + f_a * D
    v  = ((16 - f_c) * h0 + f_c * h1 + 8) >> 4

so v is 12 bits in 1/16-sample units, at most 4080.

Costs
~~~~~

The difference at (p, r) is d = ``|v - 16 T|``, where T is the current template's sample at position p of line r (top row r or left column r). Costs are in 1/16-sample units and nothing saturates:

============================================ ======
Quantity                                     Bits
============================================ ======
difference d                                 12
column sum c(p), over the four lines         14
prefix P(p) = c(0) + ... + c(p)              20
part cost, top plus left                     21
pair cost                                    22
============================================ ======

Each edge-cost word holds P(p) of all eight candidate slots at one position p. The fields of missing slots are written as zero, and nothing reads them as costs.

Split modes
-----------

The 64 split modes follow the geometric partitioning definition of the Versatile Video Coding standard (ITU-T H.266, clause 8.5.7.2, and its table of angle and distance indices). Mode m has angle index alpha(m) and distance index rho(m):

====== ======================== ======================
Modes  alpha                    rho
====== ======================== ======================
0-1    0                        1, 3
2-5    2                        0, 1, 2, 3
6-9    3                        0, 1, 2, 3
10-13  4                        0, 1, 2, 3
14-17  5                        0, 1, 2, 3
18-19  8                        1, 3
20-23  11                       0, 1, 2, 3
24-27  12                       0, 1, 2, 3
28-31  13                       0, 1, 2, 3
32-35  14                       0, 1, 2, 3
36-37  16                       1, 3
38-40  18                       1, 2, 3
41-43  19                       1, 2, 3
44-46  20                       1, 2, 3
47-49  21                       1, 2, 3
50-51  24                       1, 3
52-54  27                       1, 2, 3
55-57  28                       1, 2, 3
58-60  29                       1, 2, 3
61-63  30                       1, 2, 3
====== ======================== ======================

The displacement table dis[0..31] is 8, 8, 8, 8, 4, 4, 2, 1, 0, -1, -2, -4, -4, -8, -8, -8, -8, -8, -8, -8, -4, -4, -2, -1, 0, 1, 2, 4, 4, 8, 8, 8. For a W x H unit and mode m, with ">>" an arithmetic shift:

* dx = dis[alpha] and dy = dis[(alpha + 8) mod 32],
* flip = 0 for 13 <= alpha <= 27 and 1 otherwise,
* horizontal = 0 when alpha mod 16 = 8, or when alpha mod 16 is not 0 and H >= W, and 1 otherwise,
* step = (rho * W) >> 3 if horizontal, else (rho * H) >> 3, negated when alpha >= 16,
* ox = -W/2 + step if horizontal, else -W/2, and oy = -H/2 if horizontal, else -H/2 + step,
* the weight index of the sample at (x, y), relative to the unit's first sample, is g(x, y) = (2(x + ox) + 1) dx + (2(y + oy) + 1) dy,
* the sample lies in part A when g >= 0 for flip = 1, or g <= 0 for flip = 0, and in part B otherwise.

Crossing on each edge
~~~~~~~~~~~~~~~~~~~~~

The split is evaluated at the unit's edge, and the result holds for all four template lines. On the top edge, position p is the sample (p, -1). On the left edge, position p is the sample (-1, p). Along an edge, g is linear in p, so part A is either a prefix or a suffix of the edge. With sigma = +1 for flip = 1 and -1 otherwise:

* top edge: k = sigma dx and b = sigma ((2 ox + 1) dx + (2 oy - 1) dy),
* left edge: k = sigma dy and b = sigma ((2 ox - 1) dx + (2 oy + 1) dy),

and position p is in part A when 2 k p + b >= 0. Let ``|k|`` = 2^e. The edge is cut at c, with positions 0 to c - 1 on one side and c to N - 1 on the other:

============ ========================================== ====================
Slope        Cut c, clamped to 0 .. N                   Positions 0 .. c - 1
============ ========================================== ====================
k = 0        N if b >= 0, else 0                        part A
k < 0        (b >> (e + 1)) + 1                         part A
k > 0        -(b >> (e + 1))                            part B
============ ========================================== ====================

With the prefix P of a candidate on that edge, the cost of positions 0 to c - 1 is P(c - 1), or 0 for c = 0, and the cost of positions c to N - 1 is P(N - 1) less that. An absent edge adds nothing to either part.

Ordering and ranking
--------------------

For each mode the block forms each candidate's part A cost a(k) and part B cost b(k), top plus left. A unit carries n candidates, 2 <= n <= 8, in slots 0 to n - 1. A slot k >= n is missing, and its costs are taken as 2^21 - 1.

Candidate orders
~~~~~~~~~~~~~~~~

Order A lists the eight slots by ascending key {missing, a(k), k}, and order B by {missing, b(k), k}. Equal costs therefore go to the lower slot, and missing slots come last.

Best distinct pair
~~~~~~~~~~~~~~~~~~

Let A0, A1 be the first two entries of order A and B0, B1 those of order B. If A0 differs from B0, the pair cost is a(A0) + b(B0). Otherwise it is the smaller of a(A0) + b(B1) and a(A1) + b(B0). This is the cheapest sum of a part A cost and a part B cost from two different candidates.

Split ranking
~~~~~~~~~~~~~

The 64 modes are ranked by ascending pair cost, and equal costs go to the lower mode. Rank 0 is the cheapest mode.

Selection
~~~~~~~~~

A syntax word carries a split index i (0 to 63), merge indices m0 (0 to n - 1) and m1 (0 to n - 2), and a sequence number. The selected mode is the mode at rank i. Candidate A is entry m0 of that mode's order A. Candidate B is entry m1 of that mode's order B with candidate A removed. The blend beat carries the mode, both slots and both candidates' motion words, which the block passes on unchanged.

Pipeline
--------

Four stages work on four different units at once and pass them on in order. They are joined by double-buffered stores, called pages. A page has a full flag that its producer sets when the unit is complete and its consumer clears after its last read. A producer with no free page stalls, and the stall reaches the link as ready low.

============ =================================================== ======================================== ==============================
Stage        Work                                                Reads                                    Writes
============ =================================================== ======================================== ==============================
Load         header and candidates; reference and template beats cand, ref and tmpl links                 candidate store, unit queue, window half, template page
Cost         window read, lanes, prefix accumulation             window half, template page, queue        edge-cost page (top and left)
Rank         split evaluation, sorting, split ranking            edge-cost page, queue                    result page, rank page
Select       one lookup for each syntax word                     result page, rank page, candidate store  blend buffer
============ =================================================== ======================================== ==============================

Units and slots
~~~~~~~~~~~~~~~

A unit takes slot u mod 4 (u counts headers since reset), window half and template page u mod 2, edge-cost page u mod 2, and result and rank page u mod 2. The slot holds the unit's header fields in the unit queue, and its page of the candidate store holds the eight motion words. The queue also keeps each candidate's phases and both alignments in registers, so the Cost stage never reads the candidate store. A slot is taken when its header is accepted and freed when its blend beat is loaded, because the selector reads the candidate store last. The result and rank pages are freed at the same time.

Cost stage order
~~~~~~~~~~~~~~~~

The Cost stage walks the present edges (top, then left), each in groups of LANES positions, then the eight candidate slots, then the four template lines. One window read serves one (group, candidate, line) step, so an edge of length N takes 32 ceil(N / LANES) cycles, and a 64 x 64 unit 64 ceil(64 / LANES) plus the fill. The four template lines of a group are read into a buffer once and used for all eight slots. The column sums of the eight slots for a group are complete together, and one edge-cost word is then written for each position of the group. Positions at or beyond N are not written.

Rank stage order
~~~~~~~~~~~~~~~~

The Rank stage reads P(N - 1) of both edges once, then evaluates the modes in order 0 to 63, one mode a cycle, reading one word of each edge's page for each mode. Each mode's two orders are written into the result store at address {result page, mode}, and its pair cost enters an insertion ranking. After the last mode the ranking is copied into the unit's rank page, and the result and rank pages are marked full.

Selection timing
~~~~~~~~~~~~~~~~

``syn_ready`` is a register. It is high only when the head unit's result and rank pages are full, no syntax word is in the selector, the blend buffer has a free entry, no error is latched, and the core is out of reset. The syntax link has no skid buffer and holds at most one word. Counting edges from the one on which a word is accepted (edge 0):

===== ==========================================================================================
Edge  Action
===== ==========================================================================================
0     syntax word captured; the rank page gives the mode, which addresses the result store
1     result store samples {result page, mode}; the entry gives order A and order B
2     candidate store samples {slot, candidate A}; candidate B is formed
3     candidate store samples {slot, candidate B}; motion A captured
4     blend buffer loaded with mode, slots and both motion words; slot and pages freed
===== ==========================================================================================

``blend_valid`` is therefore high four cycles after the accepting edge when the blend buffer was empty. The result store and the candidate store are single-port, and the selector has priority on both. The Rank stage holds a result write for the cycle in which the selector reads, and the candidate intake holds its writes during the two candidate reads, which can drop ``cand_ready`` once its skid buffer fills.

Memories
--------

============================== ================ ===== ==================================================================
Role                           Kit macro        Count Organisation
============================== ================ ===== ==================================================================
window banks                   fakeram7_128x64  16    two halves of eight; half h holds banks 8h to 8h + 7
current-template stores        fakeram7_128x64  2     one a page, 8 samples a word
result store                   fakeram7_128x64  1     two pages of 64 entries, address {page, mode}
edge-cost stores               fakeram7_64x256  4     top page 0, top page 1, left page 0, left page 1; address p
candidate store                fakeram_32x46    1     four slots of eight motion words, address {slot, candidate}
============================== ================ ===== ==================================================================

The kit's 256x64 macro (fakeram_256x64) was withdrawn by the foundry. The kit restriction step of the flow builds a run-time copy of the platform without its views, and a project check fails on any netlist or DEF that names it. The eight 256x64 banks of earlier plans are sixteen 128x64 banks here.

Window-bank mapping
~~~~~~~~~~~~~~~~~~~

The eight banks of a half hold all eight candidates' strips for one unit, 800 words when both edges are 64 long. Word w of line l of the strip of candidate k on edge e (0 top, 1 left) is stored in bank (w + 3 l) mod 8 of the half, at address {k, e, slot}, where slot = l for w <= 7 and slot = 5 + w[0] for w = 8 and 9. A reference beat carries words 2j and 2j + 1 of one line and writes two different banks. A window read needs aligned samples s to s + LANES of two adjacent lines, which lie in words floor(s/8) to floor((s + LANES)/8) of each line. These are at most three words a line (two up to eight lanes), and the words of both lines fall in different banks. No two words share a location. Because no concatenation of index bits fits 800 words into 128-word banks, the slot is computed combinationally from the Cost stage's step registers in the cycle before the bank samples it.

Current-template store
~~~~~~~~~~~~~~~~~~~~~~

Word j of top row r is at address 8 r + j, and word j of left column r at address 32 + 8 r + j.

Result entry
~~~~~~~~~~~~

Bits [23:0] of a result entry hold order A, entry i in bits [3i + 2 : 3i], and bits [47:24] hold order B alike. Bits [63:48] are written as zero.

Edge-cost word
~~~~~~~~~~~~~~

Bits [20k + 19 : 20k] hold P(p) of slot k, and bits [255:160] are written as zero.

Memory models
~~~~~~~~~~~~~

The kit's macros have one timing view, at typical, so sign-off derates them by 10% and the read takes 240 ps of the 909 ps period, or of 833 ps at the 1.2 GHz grade. The kit ships no behavioural model of fakeram7_128x64 and fakeram7_64x256, and its model of fakeram_32x46 ORs each write into the old word. The project's own models of all three write plainly, read synchronously, and give an unknown read word after an edge on which the macro is not enabled.

Macro clocks
~~~~~~~~~~~~

Every macro's clock pin is driven by a clock gate (``clock_gate``, an ICG) in its wrapper (``sram_128x64``, ``sram_64x256``, ``sram_32x46``). The gate's enable is the macro's ``ce``, which also drives the macro's ``ce_in``, and its test enable is ``scan_en``. A macro is therefore clocked on exactly the cycles on which it is accessed, and on every cycle while ``scan_en`` is 1. Release 2.0 clocked every macro on every cycle.

Each ``ce`` is formed in ``gpmr`` from registers of the unit that requests the access and from the page flags, and none depends combinationally on an input port or on a reset. A window half, a template page and an edge-cost page take reads while the page's full flag is set and writes while it is clear, so a macro of a page never has both of its requesters in one cycle. The result and candidate stores have two requesters each, and the selector's reads take precedence over the writes. In the table, N is the length of an edge, n is the unit's candidate count, and edge t is the edge on which the banks sample a read (Window read).

================ ================= ================================================================================================================================================================================================================================== ================================================================
Macros           Requested by      Access, and the edge on which the macro is clocked                                                                                                                                                                                 Accesses a unit
================ ================= ================================================================================================================================================================================================================================== ================================================================
window banks     ``window_loader`` write of words 2j and 2j + 1 of one reference line, one into an even and one into an odd bank of the half being loaded, on the edge after the beat leaves the skid buffer                                                          two a reference beat, 800 for a 64 x 64 unit of eight candidates
window banks     ``window_read``   read of the banks that hold the words in which samples s to s + LANES of lines r and r + 1 lie, on edge t, for each step of a present candidate                                                                                    4 n ceil(N / LANES) reads for each present edge
template stores  ``window_loader`` write of one template beat into the page being loaded, on the edge after the beat leaves the skid buffer                                                                                                                           N / 2 for each present edge
template stores  ``window_read``   read of TEMPLATE_WORDS words of each of a group's four template lines, on consecutive edges from the one after the group is issued (TEMPLATE_WORDS is 2 at six lanes)                                                              8 ceil(N / LANES) for each present edge at six lanes
edge-cost stores ``prefix_accum``  write of one word for each position of a group below N, one a cycle, into the store of the group's edge and the unit's page, from the third edge after the lane array's output takes the group's last differences (slot 7, line 3) N for each present edge
edge-cost stores ``split_eval``    read of P(N - 1) in the store of each present edge on the edge after the unit's ranking starts, then for mode m of P(c - 1) on the (m + 3)th edge after that start, in the store of each present edge whose cut c is above 0       at most 65 for each present edge
result store     ``split_rank``    write of a mode's orders at {result page, mode} on the edge after the sort network presents them, or one edge later when the selector reads on that edge                                                                           64
result store     ``selector``      read at {result page, mode} on edge 1 of the selection (Selection timing)                                                                                                                                                          one for each syntax word
candidate store  ``cand_intake``   write of one motion word at {slot, candidate} on the edge after the candidate beat is accepted, or after the selector's reads when they fall on that edge                                                                          n
candidate store  ``selector``      reads of {slot, candidate A} and {slot, candidate B} on edges 2 and 3 of the selection, none for a word with a sequence or index error                                                                                             two for each syntax word
================ ================= ================================================================================================================================================================================================================================== ================================================================

A window read enables only the banks of the words that its samples lie in. With w = floor(s/8), it takes words w to w + floor((s mod 8 + LANES)/8) of lines r and r + 1 from banks (w + j + 3 (r + l)) mod 8 of the unit's half, with j the word and l = 0 or 1 the line. At six lanes a line's seven samples lie in one word or in two:

======= =============== =============
s mod 8 Words of a line Banks enabled
======= =============== =============
0 or 1  w               2
2 to 7  w and w + 1     4
======= =============== =============

At eight lanes every read takes two words a line and enables four banks. Release 2.0's decode enabled both words of each line whatever the shift. An assertion in ``window_read`` compares the enabled banks with the banks that it computes on the ring of the half's 64 samples from the read's word, shift and line, apart from the decode, on every cycle, and no bank may be enabled without a read.

Window read
-----------

The read takes one cycle. The Cost stage's step registers form each bank's address and the select of each word position combinationally, and the banks of the half being read sample the address at edge t. The banks that the read enables are decoded from the walk one cycle earlier into a register of one bit a bank (``step_banks``), which is loaded with the step registers, so each bank's enable and clock-gate enable is that bit ANDed with the read flag and the half, through the page's read and write select. There is no address register outside the macro, so the macro's own input register is the bank address register. The banks drive their words, the half and bank select and the alignment shift by s mod 8 pick LANES + 1 samples from each of the two lines, and the lane input registers capture them at edge t + 1. The select signals are registered at edge t beside the macros. An assertion in ``window_read`` checks that every read issued at edge t is at the lane inputs at edge t + 1.

===================================================== =====
One-cycle read at SS, 909 ps                          ps
===================================================== =====
bank clock to output, with the 10% derate              240
half and bank select, 16 to 1                          140
wire from the farthest bank, about 100 um, buffered    150
alignment shift, 3 levels                              110
setup, uncertainty, 5% derate on logic and wire        110
slack                                                  about 160, 40 more with the macros clocked early
===================================================== =====

At the 1.2 GHz grade the period is 76 ps shorter and the slack of the plan is about 84 ps, 40 more with the macros clocked early.

Unit latency figures
~~~~~~~~~~~~~~~~~~~~

The latency of a unit through an idle block is fixed, and the testbench derives the window read from it. The table counts edges from the one on which the unit's last input beat (candidate, reference or template) is accepted, for any unit with at least one present edge whose syntax word is offered from the start and whose blend buffer is empty. T is the Cost stage walk, 32 (ceil(W / LANES) + ceil(H / LANES)) cycles taken over the unit's present edges. R is the window read, one cycle at every lane count. P is the template prefetch ahead of a group's first window read, 4 TEMPLATE_WORDS cycles, where TEMPLATE_WORDS is 2 at six and twelve lanes and 1 at eight. G is the number of positions in the last lane group of the last present edge (the left edge when it is present), N - LANES (ceil(N / LANES) - 1) for an edge of N positions, which the edge-cost write-out writes one word a cycle (Cost stage order). A unit with one edge follows the same rows with T and G taken from that edge.

============================================================== ==================
Event                                                          Edge
============================================================== ==================
last input beat accepted                                       0
window half and template page full, slot complete              3
first window read sampled by the banks                         8 + P
last window read sampled by the banks                          7 + P + T
its samples in the lane input registers                        7 + P + T + R
its differences in the lane output registers                   12 + P + T + R
edge-cost page full                                            13 + P + T + R + G
syntax word accepted                                           91 + P + T + R + G
blend buffer loaded, ``blend_valid`` high from this edge on    95 + P + T + R + G
============================================================== ==================

A unit with no edge has its syntax word accepted on edge 124 and its blend buffer loaded on edge 128 after its last candidate beat. A 64 x 64 unit's blend buffer is loaded on edge 620 at eight lanes, 812 at six and 492 at twelve. Back to back, the Cost stage starts a unit's first read on the edge after the previous unit's last read, so the sustained period of 64 x 64 units is the larger of T and 401 cycles, which the reference link's 400 beats of eight candidates and one cycle to start a unit set: 704 cycles at six lanes against the budget of 960, 512 at eight and 401 at twelve.

The macros' clock gates change no cycle figure: the window read stays one cycle, selection four cycles, and a 64 x 64 unit 704 cycles at six lanes. The testbench's goals on FIGURE window_read_cycles, select_cycles and unit64_cycles hold them.

Errors
------

The links are framed. A beat that breaks the framing sets a sticky error flag (ERROR register) and halts the block until ``rst_n``, which also restarts every link partner at a unit boundary. Every link ready (``cand_ready``, ``ref_tready``, ``tmpl_ready``, ``syn_ready``) falls and stays low, while the AXI4-Lite port keeps answering. No blend beat is loaded from the second ``clk`` edge after the block takes the bad beat from its skid buffer, so a syntax word still in the selector then gets none, and no link accepts a transfer from the third edge. A beat already in the blend buffer is still offered. The framing rules are:

* candidate link: a header where a candidate beat is due or a candidate beat where a header is due, a reserved bit that is set, a count outside 2 to 8, or a header sequence number that is not the previous header's plus one modulo 16 (the first header after reset may carry any number),
* reference link: ``ref_tlast`` high on any beat but the last one of a candidate's reference, or low on that beat,
* template link: ``tmpl_last`` high on any beat but the last one of a unit's template, or low on that beat,
* syntax link: a sequence number that differs from the head unit's header (ERROR bit 3), or m0 >= n or m1 >= n - 1 (ERROR bit 4). A word that breaks both rules sets both bits.

Clocks, resets and modes
------------------------

========== ========== =============== =============== =========================================
Clock      Port       Period, 1.1 GHz Period, 1.2 GHz Use
========== ========== =============== =============== =========================================
clk        clk        909 ps          833 ps          core clock, every unit but ``csr``
ctl_clk    ctl_clk    1818 ps         1666 ps         control clock, ``csr`` and the AXI4-Lite port
scan_clk   both       10 ns           10 ns           scan shift clock, shift mode alone
========== ========== =============== =============== =========================================

The two speed grades are the same silicon: one routed database and one GDS, closed at the 1.2 GHz grade and signed off at both. They differ only in the core clock's period, the control clock's (still divided 2:1) and the bound on the reset inputs, which is one core period. Uncertainty (27 ps setup, 8 ps hold, 47 ps and 28 ps between the two clocks), the 5% derate (10% on the macros), the port budgets in picoseconds, scan shift at 10 ns, the outline, the pins, the macros and the cycle figures are the same at both. Each mode has one constraints file for both grades, whose core period and reset bound come from the variable ``CORE_PERIOD_PS``: 909 in the 1.1 GHz grade's sign-off configuration, 833 in the 1.2 GHz grade's, and 833 in the flow. At 833 ps the register-to-register budget inside ``clk`` is 806 ps, between ``clk`` and ``ctl_clk`` 786 ps, and inside ``ctl_clk`` 1,639 ps, and the ports keep their budgets outside the block, so each port path has 76 ps less inside it than at 909 ps.

``ctl_clk`` is divided 2:1 from the core clock at the clock generator, with its rising edges on every other rising edge of ``clk``. Paths between the two clocks are ordinary synchronous paths. Each clock has a tree of its own. The core tree starts at a root buffer beside the ``clk`` pin, runs to a buffer at the centre of its sinks and through two four-way levels of equal depth on M6 and M7 to the region drivers (67 in release 3.1's tree) and to the macro leaves. Each macro's clock gate stands beside the macro's clock pin where release 2.0 had a buffer, and the gates whose macros share a trunk leaf hang on a macro leaf buffer of their own, fed from the level above and placed at their centre (twelve in release 3.1's tree). A region holds at most 24 clock gates and free registers within 60 um, and its driver drives them itself; every clock gate with more than 20 registers or a spread over 30 um is cloned. The trunk's last level and the region drivers are sized to balance the branches. The macro leaves are sized on the mean lead of their macros and then each macro's gate among ICGx4 and ICGx5, LVT or SLVT, to give the macro its lead, with delay buffers ahead of a gate that is still early at its slowest size, and no later sizing or threshold-voltage swap touches either. A gate takes about 51 ps into its macro's pin at SS against 45 ps for release 2.0's buffer, and the gates of window banks 4 to 6 and 12 to 14 stand 20 to 28 um from their pins in release 3.1 (runs/route-6.rst), since the pin channels hold no rows. At the tree stage of release 3.1 (run cts-12) the macros lead the registers' mean by 20.7 to 41.9 ps at SS: 38.0 to 41.9 ps for 14 macros, 31.2 to 34.1 ps for window banks 2, 3, 7, 12, 13 and 15 and template store 0, and 20.7 to 26.0 ps for window banks 5, 6 and 14. The DC variants need 70 to 87 ps of enable setup and an RVT gate takes 88 to 110 ps into a macro clock pin, so neither is used. Before the tree exists, placement gives each macro gate's clock pin a latency of -88 ps (the 40 ps lead and the gate's 48 ps) and each macro's clock pin -40 ps, so that the enable cones are timed on their real capture edge. At 833 ps this leaves an enable cone of about 670 ps, against about 711 ps to ``ce_in`` without a gate. The control clock runs from a root beside its own pin through a buffer of the same cell beside each core trunk buffer on its way, so that both trees follow each other across corners, and its short line of buffers is trimmed by size at the tree stage and again on extracted wires. As built for release 3.1 at 833 ps (runs cts-12, eco-13 and release-3.1) the core tree's mean insertion is 290 ps at SS at the tree stage, 274 ps on extracted wires and 252 ps in sign-off, with a spread of 40 ps at the registers at the tree stage, and the control tree ends within 3 ps of it at SS, TT and FF in sign-off; release 3.0's tree gave 283 ps, 269 ps and 249 ps with a spread of 37 ps. On the route stage's extracted wires the macros lead by 24.6 to 44.2 ps at SS, 5 of them by 40 ps or more, and by 5.5 to 20.3 ps at FF, against a target of 40 ps at SS (release 3.0: 12.6 to 44.2 ps at SS, -2.9 to 25.9 ps at FF). Hold at the macro pins is met at every corner (run release-3.1). Counters and sticky flags live in the core domain and ``csr`` reads them as levels. The only command, CTRL.ENABLE, is a level that the candidate intake samples when it accepts a header.

Each reset is asserted asynchronously and released through ``reset_sync`` in its own domain. The synchronizer's output passes through two further flip-flops without asynchronous reset, and that delayed reset (``rst_sync_n``) is the synchronous reset of every other register and forces the clock gate of every register bank open. It is not part of any macro gate's enable. Every ready and valid output is the AND of its register with both the synchronizer's asynchronously asserted output and the delayed reset, so it falls as soon as a reset is asserted and rises only after both are released. The synchronizer's output reaches nothing else but the delay flip-flop: the valid and ready inputs enter the skid buffers, the selector, the blend buffer and ``csr`` qualified by the delayed reset alone, so a reset asserted at any time reaches every register and clock-gate enable only on a clock edge. Between the fall and edge 3 (below) a unit can therefore still take a transfer that its port no longer shows, and the reset discards it. In ``csr`` such a transfer can be a CTRL write, and ENABLE then holds the written value until the reset returns it to 1. The synchronizer flip-flops are not in the scan chains.

* A core reset alone empties every page, stage and queue, clears the error flags and the unit counter, and leaves the CTRL register as it was. The link partners are reset with it.
* A control reset alone returns CTRL to its reset value and abandons any AXI4-Lite transaction in flight, while the core goes on. A unit in flight is not disturbed, because the core samples CTRL only when it accepts a header.

The macros' clock gates take no reset term. The asynchronous reset on an ICG enable would not be timed and could cut a clock pulse short, and the delayed reset would stop the clocks only one edge sooner. A core reset stops the macros' clocks only through the registers that form each ``ce`` (Macro clocks), and these take their reset from ``rst_sync_n``. Edges are counted from edge 1, the first rising edge of ``clk`` on which the delay flip-flop after the synchronizer takes the asserted reset. That is the first edge after ``rst_n`` falls, or the next one when the fall reaches the flip-flop within its setup time. The table holds in ``func`` whatever the length of the reset.

=========== ================================================================================================================================================================================
Edge        Core after ``rst_n`` falls
=========== ================================================================================================================================================================================
the fall    the synchronizer's output falls at once, so every core ready and valid output is low and no port completes a transfer from here on; up to edge 2 the skid buffers, the selector and the blend buffer still see their ports' valids and ``blend_ready``
1           the delay flip-flop takes the reset, every other register loads its next state, and a macro is clocked by any access decoded at the previous edge
2           ``rst_sync_n`` falls, the other registers still load their next state because they sample ``rst_sync_n`` before it falls, and a macro is clocked by any access decoded at edge 1
3           the register banks' gates are open and every register takes its reset value, and a macro is clocked by any access decoded at edge 2
4 and later every ``ce`` is low and no macro is clocked
=========== ================================================================================================================================================================================

A macro can therefore be clocked on edges 1, 2 and 3 and on no later edge of the reset. The accesses on those edges come from work inside the block, such as a window read of the walk, a beat in a skid buffer, an edge-cost write or read, a result write or a selection, begun before the fall or from a transfer that a unit took after it without its port showing it. From edge 3 every page flag is clear, so no macro is clocked again until the first access after the release, and that access follows a transfer accepted after the release. A control reset alone resets none of the registers that form a macro's ``ce``.

In ``func`` the core and control clocks run and ``scan_en`` is 0. In ``shift`` both clock ports carry the tester's 100 MHz clock and ``scan_en`` is 1. Full scan runs on eight chains, ``scan_in[i]`` to ``scan_out[i]``, with a lockup latch where a chain passes between the two clock trees. Every register bank has a clock gate whose test enable is ``scan_en``, and so has every macro, which is then clocked on every shift cycle. The macros are outside the chains, and their contents are not kept through shift. The chains are first stitched by location at placement and stitched again at the clock-tree stage, region by region and gate by gate of the core tree, so that few shift paths cross between branches of the tree that part near its root and need a hold buffer. Each chain ends on an AND gate with ``scan_en``, so that ``scan_out`` is 0 in ``func``, and then on the port's buffer. ``scan_en`` reaches the flops through a balanced tree of at most 24 loads a net, built at placement with two levels of buffers below its port buffer.

Floorplan
---------

The outline is L-shaped. Its bounding box is 1.6 : 1, wide, and the entropy decoder's notch takes the northeast corner, 35% of the width by 40% of the height. The die is the L polygon, so the notch has no rows, wires or grid. The core is sized so that the standard cells of the synthesized netlist and the macros fill 52% of it. With 7,102 um2 of cells at six lanes (synthesis of commit 771e1ce) and 13,154 um2 of macros, the core is 38,954 um2, which gives a die of 272.6 x 170.4 um with the notch above y = 102.3 um east of x = 177.2 um. The outline followed the netlist until RTL freeze and is fixed from then on: the floorplan takes the frozen die and core polygons as figures, so a new mapping, such as the one for the 1.2 GHz grade, keeps the die, the rows and the pins where they are and only the utilization moves.

================= ======================================= ============================================================================================================================================================================================================================================
Region            Box (um)                                Contents
================= ======================================= ============================================================================================================================================================================================================================================
window cluster    x 1 to 124, y 61 to 169                 four columns of four window banks, half 0 west and half 1 east, the template stores on top of the inner columns, ``window_read`` and the lanes in the 40 um channel between the inner columns
loader            x 0 to 138, y 0 to 61                   ``window_loader``, ``cand_intake``, ``csr``, the link buffers and the reset synchronizers, and as placed ``split_rank`` and part A of ``sort_net``
accumulator       x 124 to 177, y 101 to 170              ``prefix_accum``, and as placed the mode terms of ``split_eval``
edge-cost columns x 138 to 171 and 238 to 272, y 1 to 101 the four 64x256 stores in two facing columns, one page a row
rank channel      x 171 to 238, y 1 to 101                ``split_eval`` at both columns' pins, then ``sort_net`` (as placed, its part B alone), ``split_rank`` (as placed, its held write alone) and ``selector``, with the result and candidate stores in one column at the middle of the south edge
================= ======================================= ============================================================================================================================================================================================================================================

The rank pipeline runs from the edge-cost stores through ``split_eval``, ``sort_net`` and ``split_rank`` to the result store, and from there through ``selector`` to the blender pins. The floorplan gives all of it one channel between the two edge-cost columns, with no macro between consecutive stages, so that the compare-exchange chains of the sort network route in the open and not around a column. The west column stands 14 um east of the window cluster and the east column against the core's east edge under the notch, which leaves a channel of 67 x 100 um. Less the stores, that is 6,280 um2 for 3,000 um2 of synthesized cells in ``split_eval``, ``sort_net``, ``split_rank`` and ``selector`` (48% before repair and the clock tree). The result and candidate stores sit at the south end of the channel, where the selector meets the blender pins below and the syntax pins reach it over the channel from the notch's south edge. The syntax pins stay on that edge alone, because the rank table in ``split_rank`` and the selector that take the syntax word lie below it, while the notch's west edge faces the accumulator. In the earlier plan the sort network had no contiguous area next to its source and its nets detoured above the west column, which cost 248 ps of setup at SS after routing (run signoff-2). The same global-route repair took the new plan from -41 ps to a met setup at SS, with the stores at the south end, against -81 ps with them at the north end under the notch (runs fp-south and fp-north).

The floorplan places the macros, the pins and the blockages, and global placement places the standard cells, which do not all fit in the channel (F1 in the design review). The figures below are those of release 3.0's routed database, whose final DEF equals that of run release-3.0. Release 3.1's placement (runs/units-4.png) keeps the same arrangement, and its counts were not taken. They are counted on the final DEF, after the ECO and fill, with the unit classes of ``flow/unit_image.py``, and a cell counts as west of the column when its centre is. The arrangement (runs/units-3.png) is that of release 2.0 (runs/units-2.png). ``split_rank`` lies west of the west column with 10,166 of its 10,298 cells, in the loader area south of the window cluster, where the insertion ranking and both rank pages take x 17 to 113 um. Only its held write stands beside the result store. The sort network is placed by part. Part A (337 of its 355 stage registers), the order A registers and the pair-cost stage stand west of the column, and part B (352 of 355) in the channel, so 4,960 of the sort network's 10,517 cells lie west. The 18 registers of part A in the channel belong to its first stage. The split evaluator's mode terms lie north of the column beside the accumulator, and its heads, totals and part-cost logic in the channel. The selector and the result and candidate stores stand at the south end of the channel, as planned.

The wire that crosses the west column is mainly part A's costs. The evaluator forms the eight part A costs in the channel, and the 168 bits of ``cost_a`` are registered on both sides of the column, so about 170 nets carry them across, into those registers or from them into the first stage of part A. Another 18 run from the first-stage registers of part A in the channel to its second stage. About 40 nets carry part B's two leading entries and their costs into the pair-cost stage, and 21 carry order A back to the result store's write data. The selection's rank lookup also crosses, because the mode read from the rank pages goes east to the result store's address. In all 449 nets have pins both in the rows west of the column and in the channel. Counted by the horizontal wire that spans the column's width, 263 cross over the column's macros on M6, 105 pass the 6.5 um gap between its two macros (53 on M4, 34 on M6 and 18 on M2), 5 pass south of it on M2 and 2 along its north edge on M4. The other 74 have no such wire and cross in several pieces, 41 of them over the macros on M6. In release 2.0's routed database (run release-2.0), where all of part A's stage registers stood west of the column, 447 nets crossed, 299 over the macros, 88 through the gap, 1 south of it, 3 along its north edge and 56 in pieces.

Each half of the window banks is one inner and one outer column, so a lane sees the same distance, about 100 um to the farthest bank, whichever half it reads. The macros' pins are on their west edge on M4, so each macro is placed R0 or MY and faces its pins towards the logic it serves. The outer window columns face their pins into 8 um channels behind the inner columns, which carry hard placement blockages and only wires.

Macros in a column stand one M4 pitch (0.048 um) apart. The lowest signal pin of every macro lies 0.048 um above its south edge, and M4 keeps 0.072 um between a wire and a wide shape such as the obstruction of the macro below, so abutted macros left a spacing error at that pin (16 router markers, run route-2). The gap is the spacing less the pin's clearance, rounded up to the M4 pitch so that the pins of the upper macro stay on tracks. The two macros of an edge-cost column stand 6.528 um apart instead, so that the column fills the 100.1 um of core below the notch. That gap carries a hard blockage and no rows, and wires cross the column there on M2 to M4 as well as over the macros on the upper layers. Every other gap between macros, or between a macro and the core edge, is zero or at least 14 um, so that every row keeps a tap within 30 um.

Signals route on M2 to M7. The grid has M1 and M2 rails, M5 and M6 straps over the rows and over the macros' M4 supply pins, and an M8 and M9 mesh whose M9 straps are the block's supply pins.

Engineering changes
-------------------

A change asked for after the freeze leaves the RTL and the flow scripts as they are, so that make still rebuilds the frozen design's routed database from the checkout. The change is made beside them and is built from that database.

A functional change is a patch in ``eco/`` against the frozen RTL, with any change to the testbench as a patch of its own. Make applies the patch to a copy of the RTL under ``build/`` and synthesises the copy, and the resynthesised netlist is the reference for equivalence. The changed logic then goes into the routed database by an ECO script, which reads a copy of the routed database, makes the edits, routes the touched nets and writes a database of its own. A metal-only change is such a script alone, and it changes only metal and via layers.

Each change has its own sign-off configuration in ``signoff/``. It includes the locked limits, so that the limits are exactly those of the block, and it adds a ``[frozen]`` table. The table names the routed database as the start and keeps the ports, pins, pin order and outline, and for a metal-only change the base layers as well. Any cell that is allowed to change is listed under its exceptions with a written reason. Each change also has its own make targets, one that builds it from the frozen database and one that runs its sign-off, and ``make signoff`` runs both.
