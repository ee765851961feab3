GPMR interface
==============

Every link but AXI4-Lite is on ``clk``. A transfer takes place on a rising edge of its clock on which valid and ready are both high. Every input goes into a register and every output comes from one, and each ready and valid output is also gated by the reset of its domain (GPMR specification, Clocks, resets and modes). The reference, candidate and template links have a two-entry skid buffer at the port, and the blend link a two-entry output buffer, so their ready outputs are registers. The syntax link has no buffer.

Ports
-----

============================ ======= ===== ======= ========== ===========================================
Port                         Dir     Bits  Clock   Edge       Function
============================ ======= ===== ======= ========== ===========================================
clk                          in      1     .       south      core clock
ctl_clk                      in      1     .       south      control clock, 2:1 from clk
rst_n                        in      1     .       south      core reset, active low, asynchronous
ctl_rst_n                    in      1     .       south      control reset, active low, asynchronous
ref_tdata                    in      128   clk     west       16 reference samples, sample i in [8i+7:8i]
ref_tvalid                   in      1     clk     west
ref_tlast                    in      1     clk     west       last beat of a candidate's reference
ref_tready                   out     1     clk     west
cand_data                    in      48    clk     west       header or candidate beat
cand_valid                   in      1     clk     west
cand_ready                   out     1     clk     west
tmpl_data                    in      64    clk     north      8 template samples, sample i in [8i+7:8i]
tmpl_last                    in      1     clk     north      last beat of a unit's template
tmpl_valid                   in      1     clk     north
tmpl_ready                   out     1     clk     north
syn_data                     in      16    clk     notch      syntax word
syn_valid                    in      1     clk     notch
syn_ready                    out     1     clk     notch
blend_data                   out     104   clk     south      blend beat
blend_valid                  out     1     clk     south
blend_ready                  in      1     clk     south
csr_awaddr                   in      8     ctl_clk south      AXI4-Lite write address
csr_awvalid, csr_awready     in/out  1     ctl_clk south
csr_wdata                    in      32    ctl_clk south
csr_wstrb                    in      4     ctl_clk south      byte 0 alone is used
csr_wvalid, csr_wready       in/out  1     ctl_clk south
csr_bresp                    out     2     ctl_clk south
csr_bvalid, csr_bready       out/in  1     ctl_clk south
csr_araddr                   in      8     ctl_clk south
csr_arvalid, csr_arready     in/out  1     ctl_clk south
csr_rdata                    out     32    ctl_clk south
csr_rresp                    out     2     ctl_clk south
csr_rvalid, csr_rready       out/in  1     ctl_clk south
scan_en                      in      1     .       south      shift enable, also the clock gates' test enable
scan_in                      in      8     .       south      chain inputs
scan_out                     out     8     .       south      chain outputs
============================ ======= ===== ======= ========== ===========================================

Candidate link
--------------

A unit is one header beat followed by n candidate beats. Bit 47 tells them apart.

Header beat
~~~~~~~~~~~

======= ======== ==========================================================
Bits    Field    Meaning
======= ======== ==========================================================
47      header   1
46:43   seq      sequence number, the previous header's plus one modulo 16
42:41   wlog     log2(W) - 3
40:39   hlog     log2(H) - 3
38:35   count    n, 2 to 8
34      top      top template present
33      left     left template present
32:31   x        bits 3:2 of the unit's picture x position
30:29   y        bits 3:2 of the unit's picture y position
28:0    .        reserved, 0
======= ======== ==========================================================

A header whose W/H is outside 1/4 to 4 is a framing error like a count outside 2 to 8.

Candidate beat
~~~~~~~~~~~~~~

======= ========== ==========================================================
Bits    Field      Meaning
======= ========== ==========================================================
47      header     0
46      .          reserved, 0
45:0    motion     motion word, stored and passed to the blender unchanged
======= ========== ==========================================================

The block reads these fields of the motion word:

======= ========== ==========================================================
Bits    Field      Meaning
======= ========== ==========================================================
45:27   mv_x       horizontal motion, two's complement, 1/16 sample
26:8    mv_y       vertical motion, two's complement, 1/16 sample
7:0     .          reference index and prediction side information for the blender
======= ========== ==========================================================

Candidate k of a unit is the unit's (k + 1)th candidate beat.

Reference link
--------------

For each candidate slot k from 0 to n - 1, the strips of the present edges follow each other, top first. Each strip is lines 0 to 4, and each line is N/16 + 1 beats (two for N = 8) of aligned samples 16j to 16j + 15. ``ref_tlast`` is high on the last beat of candidate k. A unit with no present edge sends no reference beats. The block accepts reference beats of a unit only after its header, and holds ``ref_tready`` low otherwise once the skid buffer is full.

Template link
-------------

The unit's top rows 0 to 3, W/8 beats each, then its left columns 0 to 3, H/8 beats each. ``tmpl_last`` is high on the unit's last beat. A unit with no present edge sends no template beats.

Syntax link
-----------

======= ========== ==========================================================
Bits    Field      Meaning
======= ========== ==========================================================
15:12   seq        the head unit's header sequence number
11:6    split      split index, a rank 0 to 63
5:3     merge0     m0, 0 to n - 1
2:0     merge1     m1, 0 to n - 2
======= ========== ==========================================================

Syntax words are taken in unit order, one for each unit. ``syn_ready`` rises only when the head unit is ranked, so a word offered earlier waits at the port.

Blend link
----------

======= ========== ==========================================================
Bits    Field      Meaning
======= ========== ==========================================================
103:98  mode       split mode, 0 to 63
97:95   slot_a     candidate A
94:92   slot_b     candidate B
91:46   motion_a   candidate A's motion word
45:0    motion_b   candidate B's motion word
======= ========== ==========================================================

Registers
---------

The AXI4-Lite port is 32 bits wide with byte addresses. Reads and writes of an address outside the map, or not a multiple of four, answer SLVERR and read as zero. A write to a read-only register answers SLVERR and changes nothing. Write strobes other than bit 0 are ignored, and a write with ``csr_wstrb[0]`` low changes no register. Bits that no field names read as zero. The slave raises ``csr_awready`` and ``csr_wready`` together on the ``ctl_clk`` edge after it sees both valids, and ``csr_arready`` on the edge after ``csr_arvalid``.

======= ======== ====== ======================================================================
Address Name     Access Fields
======= ======== ====== ======================================================================
0x00    ID       RO     [31:16] 0x4750, [15:8] version 0x01, [7:0] LANES
0x04    CTRL     RW     [0] ENABLE, reset 1: the candidate intake accepts a new header only while it is 1
0x08    STATUS   RO     [0] HALTED, [1] BUSY (a unit is in flight), [4:2] number of units in flight, each from the candidate intake's accept of its header to the load of its blend beat
0x0C    ERROR    RO     sticky, cleared by the core reset: [0] candidate framing, [1] reference framing, [2] template framing, [3] syntax sequence, [4] syntax index
0x10    UNITS    RO     blend beats loaded since the core reset, modulo 2^32
======= ======== ====== ======================================================================

CTRL is in the control domain and is reset by ``ctl_rst_n``. STATUS, ERROR and UNITS are core-domain registers read as levels and reset by ``rst_n``. A read returns them as they stood before the ``ctl_clk`` edge on which it is accepted.

Requests that meet
------------------

===================================================== ===========================================================================================
Requests                                              Outcome
===================================================== ===========================================================================================
selector and Rank stage on the result store           The selector reads in the cycle after it accepts a word, and the Rank stage's write waits one cycle. No entry is lost and the ranking is unchanged.
selector and candidate intake on the candidate store  The selector reads in the second and third cycles after it accepts a word. Intake writes wait, and ``cand_ready`` falls if the skid buffer fills.
AXI4-Lite write and read of one register              Write and read channels are served in the same cycle. A read accepted in the cycle in which a write to the same register is accepted returns the value before the write. A read accepted on a later edge returns the new value, whether or not the write's response has been taken.
AXI4-Lite write address before write data             The slave accepts AW and W together, so each waits for the other. ``csr_awready`` and ``csr_wready`` are high together.
CTRL write and a header                               A write accepted on a ``ctl_clk`` edge applies to every header that the candidate intake takes on a later ``clk`` edge. The intake takes a header on the edge after the port accepts it when it is free, and the port's skid buffer still takes two beats while ENABLE is 0.
syntax word against an unfinished unit                ``syn_ready`` stays low until the unit's result and rank pages are full. The word waits at the port.
syntax word with a wrong sequence number or index     The word is accepted, the ERROR bit is set and the block halts.
reference or template beats before their header       They wait in the skid buffer, and the ready falls once it is full.
===================================================== ===========================================================================================
