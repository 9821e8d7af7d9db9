Dehradun-TDEC specification
===========================

Dehradun-TDEC decodes the 16-state double-binary tail-biting turbo code of the
DVB-RCS2 return link. Bursts of up to 1,024 couples arrive from the burst
demodulator as soft values, are depunctured and staged in the top level
(``tdec``), decoded by one of four identical engines (``tdec_engine``) with
log-MAP and eight iterations, and leave as 32-bit words followed by a status
word with the CRC verdict. The decoder clock ``clk`` runs at 104 MHz
(9.615 ns) and the AHB-Lite fabric clock ``hclk`` at 50 MHz, asynchronous to
it. The process is IHP SG13G2.

This document fixes the algorithm bit for bit, the engine schedule, the top
level's behaviour, the clocking and resets, and the floorplan. The ports,
registers and link rules are in the interface description (Dehradun-TDEC
interface). The reference model (``model/tdec_model_pkg.sv``) implements
sections `Code`_ to `Decoder arithmetic`_ exactly, and the benches compare the
RTL against it.

Code
----

Constituent encoder
~~~~~~~~~~~~~~~~~~~

The encoder has the state bits s1 s2 s3 s4, and we number the state
s = 8 s1 + 4 s2 + 2 s3 + s4. A couple carries the bits A and B, and we number
the symbol d = 2 A + B, so symbol 01 is A = 0, B = 1. From the current state:

* f = A xor B xor s3 xor s4
* Y = f xor s1 xor s2 xor s4
* W = f xor s2 xor s3 xor s4
* next state: s1 = f, s2 = s1 xor B, s3 = s2, s4 = s3 xor B

For a fixed symbol the next-state map is a permutation of the 16 states, so
every state has exactly one predecessor for each symbol. Every state reaches
every other state in two couples.

Tail-biting
~~~~~~~~~~~

Each encoder starts from its circulation state, the one state to which it
returns after N couples. The model finds it by trying all 16 start states. N is
never a multiple of 15, which makes the circulation state unique.

Permutation
~~~~~~~~~~~

The second encoder's couple j (j = 0 .. N-1) is natural couple

    pi(j) = (P j + Q(j mod 4) + 3) mod N

with Q(0) = 0, Q(1) = 4 Q1, Q(2) = 4 Q0 P + 4 Q2 and Q(3) = 4 Q0 P + 4 Q3.
The waveform table holds the three offsets O1 = Q(1) mod N, O2 = Q(2) mod N
and O3 = Q(3) mod N, computed by software. pi is a permutation when P is
prime to N and every Q(r) is a multiple of 4, as in every reference waveform
(N = 60 with P = 15 is a counter-example of an odd P that fails). Because N
and every Q(r) are multiples of 4 and P is odd, pi(j) is even exactly when j
is odd.

A and B are exchanged in the couples of even natural index: the second
encoder's input at step j is (B, A) of natural couple pi(j) when pi(j) is
even, and (A, B) otherwise. We call this the exchange flag of step j.

Reference waveforms
~~~~~~~~~~~~~~~~~~~

==========  ====  ====  ====  ====  ====
N           P     Q0    Q1    Q2    Q3
==========  ====  ====  ====  ====  ====
56          9     2     2     8     0
152         17    9     5     14    1
236         23    10    2     11    1
576         31    0     0     0     0
752         37    1     3     4     2
1,024       45    1     3     2     1
==========  ====  ====  ====  ====  ====

No reference waveform has N = 1,024, so the last row is the benches' own
choice. It gives Q(1), Q(2) and Q(3) = 12, 188 and 184.

Puncturing
~~~~~~~~~~

A and B are always sent. Y1 and Y2 are kept or removed together, and so are W1
and W2, by a periodic pattern of period p (1 to 7) with two p-bit masks.
Couple j keeps its Y pair when bit (j mod p) of the Y mask is set, and its W
pair when that bit of the W mask is set.

=====  ====  =========  =========
rate   p     Y mask     W mask
=====  ====  =========  =========
1/3    1     1          1
2/5    2     11         01
1/2    1     1          0
2/3    2     01         00
3/4    3     001        000
4/5    4     0001       0000
5/6    5     00001      00000
6/7    6     000001     000000
7/8    7     0000001    0000000
=====  ====  =========  =========

Masks are written with bit 0 on the right.

CRC
~~~

A waveform uses no CRC, CRC-16 or CRC-32. The CRC covers the 2N decoded bits in
the order A0, B0, A1, B1 and so on. The last 16 or 32 of these bits carry the
CRC of the bits before them, most significant bit first.

=======  ==================  ===============
mode     generator           initial value
=======  ==================  ===============
CRC-16   0x1021              0xFFFF
CRC-32   0x04C11DB7          0xFFFFFFFF
=======  ==================  ===============

Both are computed without reflection and without a final XOR. The check
divides all 2N bits and passes when the remainder is zero.

Decoder arithmetic
------------------

Formats
~~~~~~~

=========================  =======  =========================================
quantity                   width    range and meaning
=========================  =======  =========================================
channel LLR (lambda)       5        -16 .. 15, positive favours bit 1
symbol extrinsic (E, X)    8        -128 .. 127, log ratio of d against 00
recursion metric           11       modulo 2,048
stored metric              8        0 .. 255, distance below the step's largest
tree sum                   11       two's complement, exact
=========================  =======  =========================================

One LSB of every soft quantity is a quarter of a natural log unit. The
correction table of the max-star operator follows from that scale:
ln(1 + exp(-x/4)) times 4, rounded.

=============  ==========
abs(a - b)     correction
=============  ==========
0              3
1 to 3         2
4 to 8         1
9 and above    0
=============  ==========

Max-star
~~~~~~~~

For two 11-bit metrics a and b, let delta be (a - b) mod 2,048 read as a
signed number. The result is (max + corr(abs(delta))) mod 2,048, where max is
a if delta is not negative and b otherwise. The result does not depend on how
a tie is broken.

The four-way operator takes its candidates in symbol order and pairs them as
max*(max*(c0, c1), max*(c2, c3)). The 16-way tree of the extrinsic unit pairs
states 0 and 1, 2 and 3 and so on, then the results in the same order, over
four levels. Max-star with a rounded correction is not associative, so these
pairings are part of the arithmetic.

Branch metrics
~~~~~~~~~~~~~~

At a step of component code c the decoder has the LLRs lambda_A, lambda_B,
lambda_Y and lambda_W (Y1 and W1 for code 1, Y2 and W2 for code 2) and the
a-priori extrinsics E(1), E(2), E(3), with E(0) = 0. At a step of code 2 whose
exchange flag is set, lambda_A and lambda_B are swapped and E(1) and E(2) are
swapped before use. Then

    gamma(s, d) = E(d) + A lambda_A + B lambda_B + Y(s, d) lambda_Y + W(s, d) lambda_W

where A and B are the bits of d, and Y and W are the encoder's outputs from
state s on symbol d. In half-iteration 1 the a-priori extrinsics are zero
whatever the memory holds.

Recursions
~~~~~~~~~~

Forward: alpha_k+1(s') is the four-way max-star, over d = 0 .. 3, of
alpha_k(p) + gamma_k(p, d), where p is the predecessor of s' on symbol d.

Backward: beta_k(s) is the four-way max-star, over d = 0 .. 3, of
beta_k+1(n) + gamma_k(s, d), where n is the successor of s on symbol d.

Both run in 11-bit modulo arithmetic. The section `Sizes and margins`_ shows
that every compared pair differs by less than 1,024, so a modulo compare
always picks the true larger value.

Normalization
~~~~~~~~~~~~~

A metric vector v is stored as n(s) = min((M - v(s)) mod 2,048, 255), where M
is the largest element by modulo compare. A stored vector is read back as the
metrics -n(s). The forward metrics written to memory, the backward metrics fed
to the extrinsic unit, and the saved start metrics all use this form.

Half-iteration
~~~~~~~~~~~~~~

There are 16 half-iterations, h = 1 .. 16. Odd ones decode code 1 in natural
order (step j reads address j). Even ones decode code 2 in permuted order (step
j reads address pi(j), with the exchange flag of step j). The training length
is T = 32.

1. Training: the forward recursion over steps N-T .. N-1 from the training
   start metrics.
2. Forward pass: the recursion continues, without a break, over steps
   0 .. N-1. alpha_0 is the vector that training left. The stored form of
   alpha_k is written to the forward-metric memory at address k. The stored
   form of alpha_N-T is also saved as the code's training start.
3. Backward pass: from beta_N, the backward recursion over steps N-1 .. 0.
   At step k the extrinsic unit combines the stored alpha_k, gamma_k and the
   stored form of beta_k+1, and writes the new extrinsics at the step's
   address. The stored form of beta_0 is saved as the code's backward start.

Start metrics. In half-iterations 1 and 2 the training start and beta_N are all
zero. From half-iteration 3 on, code c starts training from its saved
alpha_N-T and its backward pass from its saved beta_0, both of its previous
half-iteration (c's last pass, two half-iterations back). Starting training
from the previous alpha_N-T lets the circulation state estimate improve from
one iteration to the next, which matters at high rates where the last T
couples hold only a few parity values.

Extrinsic unit
~~~~~~~~~~~~~~

At backward step k, with a(s) = -n_alpha_k(s) and b(s) = -n_beta_k+1(s):

* sigma(s, d) = a(s) + gamma_k(s, d) + b(n), n the successor of s on d
* M(d) = 16-way max-star tree of sigma(s, d) over s
* Lambda(d) = M(d) - M(0), for d = 1 .. 3
* X(d) = Lambda(d) - E(d) - S(d), with S(1) = lambda_B, S(2) = lambda_A and
  S(3) = lambda_A + lambda_B, saturated to -128 .. 127
* decision: the d with the largest Lambda(d), with Lambda(0) = 0, the
  smallest d on a tie

E, lambda_A and lambda_B are the values used in gamma, after any exchange.
With the exchange flag set, X(1) and X(2) are swapped back and the decision's
two bits are swapped before the write, so the memory always holds natural
symbols. Every half-iteration writes the decision bits, so after
half-iteration 16 they hold the decisions of code 2.

Engine
------

Memories
~~~~~~~~

===================  ====================================  =================================
memory (kit macro)   word                                  use
===================  ====================================  =================================
LLR, 1P 1024x32      [4:0] A, [9:5] B, [14:10] Y1,         written by the load, read by
                     [19:15] W1, [24:20] Y2, [29:25] W2    every pass
extrinsic, 2P        [7:0] X(1), [15:8] X(2),              read on port B, written on
1024x32              [23:16] X(3), [24] B, [25] A          port A in the backward pass
forward metrics,     state s in memory s/8, bits           written by the forward pass,
two 1P 1024x64       8(s mod 8)+7 .. 8(s mod 8)            read by the backward pass
===================  ====================================  =================================

Word bits not listed are written as zero. Every read bus goes straight into a
capture register beside the macro. With an entry within the Waveform table's
rules on P and the offsets, the extrinsic memory is never read and written at
one address in one cycle. A half-iteration starts only after the previous
one's last write.

Schedule
~~~~~~~~

An engine holds one burst at a time and works through four phases:

1. Load. It takes two header beats and then N couple words, one a cycle at
   most, and writes couple k to LLR address k.
2. Decode. Sixteen half-iterations. Each takes T + 2N + D cycles, where D is
   the fixed turnaround and pipeline drain of the implementation, at most 32
   (planned 16).
3. Output pass. It reads the extrinsic memory in natural order and sends byte
   i = {A4i, B4i, A4i+1, B4i+1, A4i+2, B4i+2, A4i+3, B4i+3}, with A4i in bit 7,
   for i = 0 .. N/4-1, held while ``out_ready`` is low.
4. The next burst may load during the output pass. Its decode starts when
   both the load and the output pass have ended.

``in_ready`` is high in idle, throughout a load until its last couple, and in
the output pass until the next burst's first header beat. It is low while the
engine decodes.

Cycle budget
~~~~~~~~~~~~

==============================================  ======================  ===========
item                                            N = 1,024               limit
==============================================  ======================  ===========
load: two header beats and N couples            1,026
one half-iteration: T + 2N + D (D = 16)         2,096                   2N + 64
sixteen half-iterations                         33,536
last couple accepted to first output byte       about 33,545            33,792
output pass, N/4 bytes from N reads             about 1,030
burst on an idle engine                         about 35,600            36,000
burst period in steady state, loads overlapped  34,562
==============================================  ======================  ===========

The engine bench prints ``FIGURE burst_cycles`` (first header beat accepted to
last output byte accepted) and ``FIGURE decode_cycles`` (last couple accepted
to first output byte accepted) for a 1,024-couple burst on an idle engine
with ``out_ready`` held high. Its workload run measured a half-iteration of
T + 2N + 12 cycles (D = 12) at commit d38083d, and 35,527 and 33,482 cycles
for the two figures, which the engine's sign-off on layout B4 repeated
(Engine sign-off).

Top level
---------

Input and depuncturing
~~~~~~~~~~~~~~~~~~~~~~

A burst is a descriptor beat with ``cin_sop`` set, then payload beats. The
descriptor holds the tag in bits 15:0 and the waveform number in bits 20:16.
Bits 29:21 are ignored.
The payload packs the soft values of the burst six to a beat in transmission
order: for each couple j, lambda_A and lambda_B, then lambda_Y1 and lambda_Y2
if the Y pair is kept, then lambda_W1 and lambda_W2 if the W pair is kept.
Value v of the burst lies in beat v/6, bits 5(v mod 6)+4 .. 5(v mod 6). A burst
of V values has ceil(V/6) payload beats, and the unused bits of the last beat
are ignored.

On the descriptor, the depuncturer fetches the waveform's entry from the table
(`Crossings`_). It takes a descriptor from its input register, and requests
its entry, once it has finished the previous burst (its last staging write,
or the record of a dropped burst), which may wait for a free staging buffer.
A commit whose write ended before the descriptor's transfer is always seen by
the fetch. The depuncturer then unpacks the values, puts zero where the pattern
punctures, and writes the staging buffer with two masked writes per couple:
A, B, Y1 and W1 of couple j at address j (bits 19:0), and Y2 and W2 of couple
j at address pi(j) (bits 29:20). It computes pi(j) with the same stepping as
the engines. Two writes per couple limit the input to one couple every two
cycles, and ``cin_ready`` paces it to that.

Staging and dispatch
~~~~~~~~~~~~~~~~~~~~

Two staging buffers are used in turn: the depuncturer fills one while the
dispatcher empties the other. A filled buffer carries its burst's tag,
waveform number, N, CRC mode and error code. A burst that is dropped still
takes its turn as an empty buffer, so that its status word keeps its place.

The dispatcher takes buffers in order. For a burst to decode, it picks an
engine: an idle engine (no burst outstanding) if there is one, else an engine
that has one burst outstanding and has ``in_ready`` high (only its output
pass is left), the lowest number first in each class. It never gives an engine
a third burst. It sends header beat 0 (N in bits 10:0, P in bits 20:11), header
beat 1 (O1 in bits 9:0, O2 in bits 19:10, O3 in bits 29:20) and the N staged
words from address 0 up. For every burst, decoded or dropped, it pushes an
entry (engine, N, tag, CRC mode, error code) into the order queue. The queue
has eight entries, two for each engine, and the dispatcher waits rather than
push into a full queue.

Collector
~~~~~~~~~

The collector serves the order queue's head entry. For a decoded burst it takes
N/4 bytes from that entry's engine, packs them four to a word (byte b in bits
8(b mod 4)+7 .. 8(b mod 4) of word b/4, the last word padded with zeros),
checks the CRC as the bytes pass, and ends with the status word, which alone
has ``dout_last`` set. For a dropped burst it sends the status word alone.
Bursts therefore leave in arrival order, whichever engine finishes first. An
engine that finishes while another burst is at the head waits with its first
byte.

Status word
~~~~~~~~~~~

=======  ============================================================
bits     field
=======  ============================================================
15:0     tag from the descriptor
24:16    payload bytes sent, N/4, or 0 for a dropped burst
26:25    CRC: 0 not checked (no CRC or dropped), 1 passed, 2 failed
29:27    error: 0 none, 1 unknown waveform, 2 short burst, 3 table
         unavailable
31:30    engine that decoded the burst, 0 for a dropped burst
=======  ============================================================

Waveform table
~~~~~~~~~~~~~~

The table has ``WAVEFORM_ENTRIES`` entries (8 to 32) in the ``hclk`` domain,
each with N, P, O1, O2, O3, p, the Y and W masks and the CRC mode. Software
writes one entry into three holding registers and then writes the entry's
number to the commit register, which copies all fields into the entry in one
``hclk`` cycle. A fetch reads a whole entry in one ``hclk`` cycle, so it sees
either the whole old entry or the whole new one. A fetch and a commit in the
same cycle give the fetch the old entry. ``hresetn`` clears the table.

An entry is valid when N is a multiple of 4 from 56 to 1,024 and not a
multiple of 15 (which has no unique circulation state), p is 1 to 7 and the
CRC mode is not 3. A descriptor whose number is not below
``WAVEFORM_ENTRIES``, or names an invalid entry, is an unknown waveform.
P and the offsets must be below N, P prime to N and the offsets multiples of
4, so that pi is a permutation. The hardware does not check them, and a burst
with an entry that breaks them still produces N/4 bytes, of undefined
content, and a status word; an RTL assertion may stop a simulation on such an
entry.

Malformed input
~~~~~~~~~~~~~~~

* Unknown waveform: the payload is discarded up to the next descriptor, and
  the burst leaves as a status word with error 1.
* Short burst: a descriptor that arrives before the last expected payload
  beat ends the burst. The partial burst is dropped with error 2, and the new
  descriptor starts the next burst in the same cycle's place.
* Long burst: beats after the last expected one are discarded up to the next
  descriptor. The burst is decoded normally, and each discarded beat is
  counted.
* A payload beat with no burst open (after reset or after a dropped or
  finished burst) is discarded and counted.

The DISCARDED counter counts every payload beat that is not staged: the
payload of a burst dropped with error 1 or 3, the extra beats of a long burst
and beats with no burst open. A beat is counted when the depuncturer drops it
from its input register, so the first payload beat of a dropped burst is
counted only once the burst's record has a staging buffer. The beats that a
short burst staged before its end are not counted.

* Table unavailable: a burst whose fetch meets a reset of the ``hclk`` domain
  is dropped with error 3.

Clocks and resets
-----------------

Clock domains
~~~~~~~~~~~~~

Everything but the AHB slave and the waveform table runs on ``clk``. The
slave, the table and the holding registers of both crossings run on
``hclk``. There is no other clock. In scan shift every clock runs at 25 MHz.

Crossings
~~~~~~~~~

Two crossings link the domains. Both use a request toggle and an acknowledge
toggle, each passed through a two-flop synchronizer, with the request and
answer data in holding registers that stay stable while the toggles settle.

* Fetch, from ``clk`` to ``hclk``: the depuncturer writes the waveform number
  into its request register and toggles the request. The ``hclk`` side reads
  the entry into its answer register and toggles the acknowledge.
* Snapshot, from ``hclk`` to ``clk``: an AHB read of a counter writes the
  register number and toggles the request. The ``clk`` side copies the
  counter into its answer register and toggles the acknowledge.

A side makes a new request only when the synchronized acknowledge equals its
request, that is, when the last exchange has settled. Each reset clears its
own domain's toggles and synchronizers, but no holding register. The state
of each domain's reset is also passed through a two-flop synchronizer into
the other domain. The ``clk`` side sees ``hresetn`` at most three ``clk``
cycles after it falls and until at most one ``hclk`` and three ``clk`` cycles
after it rises; the ``hclk`` side sees ``rst_n`` at most three ``hclk`` cycles
after it falls and until at most three ``clk`` and three ``hclk`` cycles after
it rises. A descriptor taken after that window sees the table.

A reset that clears the acknowledge toggle can make it equal the request, and
the acknowledge and the reset copy may arrive in either order, a cycle apart.
So a requester takes an answer only if the synchronized reset of the other
domain is still inactive two of its own cycles after the acknowledge arrived,
and abandons the request otherwise. An abandoned fetch drops its burst with
error 3. An abandoned snapshot completes its AHB read with the value
0x00000000, whose bit 31 says that no snapshot was taken. A request made
while the other domain is seen in reset is abandoned at once, so no AHB read
waits for a domain in reset.

Resets
~~~~~~

``rst_n`` and ``hresetn`` are active low, asserted asynchronously.

* ``rst_n`` is released through a two-flop synchronizer in the top and one in
  each engine. It clears the control state of every ``clk`` unit: staging,
  dispatcher, order queue, collector, counters and engines. Holding
  registers, data pipeline registers, saved metric banks and memories are not
  cleared, because each is written before it is read. Bursts in flight are
  lost without a status word. ``cin_ready`` and ``dout_valid`` are
  low during the reset. After its release ``cin_ready`` stays low for at
  least two ``clk`` cycles and is high within four in idle. The AHB slave
  and the table are unaffected. A counter read meanwhile returns 0x00000000,
  with no wait state once the ``hclk`` side sees the reset.
* ``hresetn`` resets the AHB slave, the holding registers of the table and
  the table itself directly, since the fabric releases it synchronously to
  ``hclk`` and the slave must take the first transfer after release. Bursts
  already staged or decoding are unaffected. A burst whose fetch is open or
  starts meanwhile is dropped with error 3.
* Both together reset the whole subsystem.

Each reset must stay asserted for at least 200 ns with both clocks running.
After a reset of one domain alone, the other domain may answer a request that
the reset cleared, once for the request's last value and once for the reset
value. Each answer takes at most two synchronizer cycles and one answer cycle
of the slower side, so both settle within six ``hclk`` cycles (120 ns) and the
acknowledge reaches the requester two of its cycles later. 200 ns covers that
with margin, so a domain leaves reset with both crossings settled.

In test mode (``test_mode`` high) every internal reset is held inactive, and
the clock gates are enabled by ``scan_en``.

Sizes and margins
-----------------

Metric window
~~~~~~~~~~~~~

* Branch metrics at one step span at most 255 (a-priori) + 32 (systematic,
  two LLRs of magnitude up to 16) + 32 (parity) = 319.
* The four-way max-star adds at most 6 (two corrections of 3). Because every
  state reaches every other in two couples, two steps after any start the
  metrics span at most 2 x (319 + 6) = 650. A start vector spans at most 255.
* Level-one candidates differ by at most 650 + 319 = 969, and level-two
  operands by at most 969 + 3 = 972. Both are below 1,024, so 11 bits of
  modulo arithmetic suffice. Ten bits (512) would not, which is why the
  recursion has 11.
* In the extrinsic unit a and b lie in -255 .. 0 and gamma in -192 .. 187, so
  sigma spans 889 and the tree output stays within -702 .. 199 in 11 bits.
  X needs 12 bits before it saturates.

Throughput
~~~~~~~~~~

In steady state each engine starts a burst every 34,562 cycles (its load
overlaps the previous output pass), so four engines decode 4 x 2,048 bits in
332 us at 104 MHz, 24.6 Mb/s. Staging one burst takes two writes per couple,
2,049 cycles, well inside the 8,640 cycles between dispatches. Counted from
the first input beat, three bursts per engine give only 22.6 Mb/s because the
engines start one after another, so the throughput figure is a steady-state
one: the bits of the bursts whose status words leave after the last status
word of the first round of four, over the time from that word to the last.

Order queue
~~~~~~~~~~~

In steady state five bursts are outstanding: one in its output pass, three
decoding and one loading. Two entries per engine, eight in all, let the
dispatcher load an engine during its output pass.

SRAM timing
~~~~~~~~~~~

The memories give read data 7.25 to 7.55 ns after the clock at the slow
corner, 7.93 ns derated for port B of the two-port memory. With 0.3 ns of
uncertainty and the capture flop's setup, about 1.0 ns remains for the wire,
so every read bus goes straight into a capture register at the macro's pin
edge. The memories' input hold times reach 1.06 ns, so each address, data,
mask and enable pin gets about one delay cell, about 250 pins in an engine.
In layout B4 hold repair left 754 cells, 196 of them delay cells and the
rest ``sg13g2_buf_1`` or ``_2``, 1.68% of the cell area (Engine back end,
Hold).

Recursion loop
~~~~~~~~~~~~~~

The loop (start select, add, two max-star levels with correction) must close
in one cycle between scan flops. After 0.3 ns of uncertainty, about 0.53 ns of
derated clock to output, 0.34 ns of setup and 5% derating, about 7.7 ns of
logic remain. The second level's correction may be carried into the next
step's addition as a third operand, which keeps the arithmetic exact and takes
an adder out of the loop.

Port budgets
~~~~~~~~~~~~

Every engine link signal leaves a register on one side and enters a
register on the other, so a link path has one ``clk`` period, 9.615 ns. We
split it at the engine's pin and count both parts from the mean clock
arrival, which the tree makes the same for the spine and the engines. The
top's side gets 55%, 5.288 ns, as the engine's input and output delay, and
the engine keeps 4.327 ns, from which its own timing also pays the clock
uncertainty. The scan ports are split as derived below. The top's own ports
give the outside 3.8 ns (``cin_*``), 4.8 ns (``dout_*``) and 9 ns of the
20 ns ``hclk`` period (``ahb_*`` and ``hresetn``).

The top's own scan ports give the tester 25% of the period in both modes
(2.404 ns in func mode and 10 ns in shift), and the spine's buffers to and
from the engines come on top of it. Each engine chain starts and ends on a
lockup latch that is open while ``clk`` is low. A scan output therefore
leaves the engine only after the falling edge, and the engine needs more
than half the period for it. A scan input reaches its latch through a hold
delay cell, and it may arrive after the latch opens, because the latch
stays open until the next rising edge and the data borrows from that phase.
The engine's limit for an input is then set by the path that the latch
launches into the first scan flop. In shift mode the latch opens 20 ns
after the rising edge, which leaves room enough for the input to arrive
before it, so the input does not borrow there. We take the top's use from
flat timing, and the engine's limit (the outside delay at which its own
slack would reach zero) from its own timing, both at the slow corner, and
put each split near the middle of the room between them. The fast
corner leaves more room on both sides.

.. table:: Split of the engine's scan budgets at the slow corner (ns)

   =====  =========  =========  ==============  ==============  ==========  =============
   mode   direction  top's use  engine's limit  top side        top margin  engine margin
   =====  =========  =========  ==============  ==============  ==========  =============
   func   input      3.738      7.426           5.288 (55%)     +1.551      +2.138
   func   output     3.135      4.009           3.558 (37%)     +0.423      +0.451
   shift  input      11.334     18.812          15.000 (37.5%)  +3.666      +3.812
   shift  output     10.731     19.201          15.000 (37.5%)  +4.269      +4.201
   =====  =========  =========  ==============  ==============  ==========  =============

The table was measured on layouts B5 and T6 (run r11). The engine's limits
were not measured again on later layouts, and the top's use on B7 and T8 is
in the tables below. In func mode the input latches borrow at the engine's
own level, so sign-off shows zero setup slack at their data pins at every
corner, and its figure ``setup_slack_ns`` is 0. The layout flow builds the
engine against the same shares as its sign-off, and on layout B7 (release
run r18, commit 99d8425) the latches borrow 1.869 ns of their 4.650 ns at
the slow corner and 1.232 ns of 4.754 ns at the fast one, and the paths
they launch keep +0.420 ns and +0.710 ns (``make check-engine-latches``).
The engine's flop paths keep +0.607 ns in its sign-off (r18).

Flat timing of the routed layouts measures each part against its share
(``make port-budgets``). For an engine input the top's use is the latest
arrival at the engine's first load pin. For an engine output it is the time
from the engine's driving cell to the top's register or port, with its setup
or output delay, up to the mean arrival one period later. The wire across
the boundary thus counts on the top's side, and the clock uncertainty
(0.3 ns) on the engine's. For the top's own ports the top is the inside,
and its use includes the uncertainty. The timer counts a port budget from
the register nearest the mean, at its late arrival for inputs and its early
arrival for outputs. At the slow corner these lie 0.10 to 0.14 ns from the
mean, so flat timing's slack on the top's own ports is lower than the table
shows by about that much. On ``ahb_haddr[6]``, for example, flat timing at
commit b2e5575 gives +6.461 ns and the table +6.574 ns.

The tables below are from ``make port-budgets`` on layouts B7 and T8, run
at commit 03bc59a outside the release run r18, where every corner reads the
extraction on the sign-off's RC (max RC at slow, min RC at fast). Every
group is measured in func mode, and the scan groups in shift mode (40 ns)
as well. ``scan_en`` is held low by case analysis in func mode, and timed
as a tester input in shift mode.

* Every link group keeps its budget. The least slack is +1.038 ns at the
  slow corner, at ``in_ready`` of ``u_engine1``, which the dispatcher uses
  unregistered to advance its output register.
* Every scan group keeps its budget in both modes. The least slack is
  +0.376 ns at the slow corner in func mode, at the outputs of
  ``u_engine0``, and +1.433 ns at the inputs (``u_engine2``). In shift mode
  it is +2.953 ns (inputs of ``u_engine3``). With 25% at every scan port
  the groups were over budget by up to 1.334 ns (inputs) and 0.731 ns
  (outputs) on B5 and T6, in both modes.
  Flat timing judges these paths through the latches (Dehradun-TDEC own
  checks, Flat timing across both levels).
* The top's own ports keep at least +0.713 ns (``dout_ready`` into the
  output stage at the east end, slow), which carries a hold pad because the
  register sits at the pin.

.. include:: generated/port_budgets.rst

Floorplan and clocking
----------------------

The die is 3,460.32 um by 3,522.96 um in layouts T5 to T8 (T8 in the
release run r18), that is two engine widths and the channel across and two
engine heights and the spine up, each rounded up to whole sites and rows.
Four engines sit 2 x 2 around a cross-shaped spine: a 440 um horizontal
spine across the middle (y from 1,540 to 1,980) holds the top logic and the
staging buffers, and a 60 um channel separates the west and east engines in
each half.

==============  ==================  ============  ================
instance        origin (um)         orientation   port edge
==============  ==================  ============  ================
``u_engine0``   0, 0                R0            north
``u_engine1``   1,760, 0            MY            north
``u_engine2``   0, 1,980            MX            south
``u_engine3``   1,760, 1,980        R180          south
==============  ==================  ============  ================

* Engine: 1,700 x 1,540 um (layouts B4 to B7), planned at 52% utilization
  (cells and macros over the core). Layout B7 measures 54.1% (446,246 um2 of
  cells, its spares among them, and 932,242 um2 of memories over the rows'
  2,545,783 um2, run r18), within the plan's 4 points. No memory is turned,
  so every memory's Metal4 supply stripes run vertically under the engine's
  horizontal Metal5 straps. The two forward-metric memories lie side by side
  along the outer edge, pin edge facing inward. The LLR and extrinsic
  memories lie along the port edge, pin edge facing inward, leaving about
  540 um of that edge free on the channel side, where the ports and the
  clock pin are grouped. The logic fills the band between the two rows. No
  macro pin edge lies within 60 um of another macro or the outline.
* Spine, west to east: input register and depuncturer, both staging buffers,
  table, AHB slave, dispatcher and collector at the centre, output register
  at the east end. The collector stays by the engines' port groups, which
  meet the spine at the channel mouths, so the four link groups stay short.
  Its output and skid registers (68 flops) are held in a region 150 um wide
  at the spine's east end, beside the ``dout_*`` pins, so the 1.3 mm from the
  collector to the pins is a register-to-register path and not part of the
  output budget.
* Pins: ``cin_*`` on the west edge within the spine, ``dout_*`` on the east
  edge within the spine, clocks, resets and ``ahb_*`` on the south edge at the
  channel mouth, scan on the north edge.
* Layers: engines route signals on Metal2 to Metal5, over Metal1 rails, with
  their grid's straps on Metal5 and TopMetal1 (supply pins on TopMetal1). The
  top routes signals on Metal1 to Metal5, adds TopMetal1 for the clock, and
  keeps TopMetal2 for power.
* Clock: an H-tree on Metal5 and TopMetal1 from ``clk`` on the south edge up
  the south channel to the spine centre, along the spine, then 220 um north
  and south to the four engine clock pins, with a fifth tap for the spine.
  Insertion is at most 5.1 ns to every flop and SRAM clock pin, skew at most
  0.7 ns over both levels, and the four engine taps within 0.1 ns at both
  corners. The spine tap is delayed so that spine registers meet engine
  registers at the same mean arrival. On T8 (r18) the spine's registers
  arrive 0.087 to 0.095 ns before the engines' on average at the slow
  corner, against 0.035 to 0.045 ns on T7 (Dehradun-TDEC integration notes,
  Clocks). SRAM clock pins are balanced with the registers, with no
  advance.
* Power: static drop of 3% per rail, 1.5% inside an engine and 1.5% at the
  top. The top is fed at both ends of every TopMetal2 strap, on the west and
  east edges. An engine is fed where those straps cross its TopMetal1 supply
  pins, 420 VDD and 448 VSS points in layout T8 (release run r18).
* Engine links: valid and data leave the sender's registers, and ready
  leaves a register at the receiver. The sender uses the ready it receives
  unregistered to advance its output register (Dehradun-TDEC design review,
  R15). The engine's input and output delays are 55% of the period from the
  mean clock arrival, which leaves 45% inside the engine. These are the
  engine's port budgets.

Spare cells
~~~~~~~~~~~

Both levels carry spare cells, so that a fault found after tape-out can be
mended in the metal masks alone. They are placed in islands on a regular
grid over the standard-cell rows, by a flow stage of their own after global
placement (``6_1_spares`` in the engine, after scan stitching, and
``5_1_spares`` at the top). The four engines share one layout, so every
engine copy carries the same spares, and the spine has its own.

The mix follows the fixes that this design is likeliest to need. In the
engine these are an inverted or added condition in the control and exchange
logic (the exchange flag, the pass and half-iteration decodes) and the
address steps. At the top they are the dispatcher's choice of engine, the
collector's byte count and CRC check (XOR) and the AHB decode.

====================  ======  =====  =====================================
cell                  engine  top    use
====================  ======  =====  =====================================
``sg13g2_inv_1``      4       2      invert a condition, pairs as buffers
``sg13g2_nand2_1``    2       1      gate a condition
``sg13g2_nor2_1``     2       1      gate a condition
``sg13g2_xor2_1``     1       2      flip a bit, CRC and compare terms
``sg13g2_mux2_1``     1       1      select, bypass
``sg13g2_a21o_1``     1       1      AND-OR: add a term to a decode
``sg13g2_o21ai_1``    1       1      OR-AND (inverted, the kit has no OA21)
``sg13g2_buf_2``      1       1      drive a rerouted long net
``sg13g2_dfrbpq_1``   2       1      add a pipeline or state bit, with reset
``sg13g2_tiehi``      1       1      a constant for a fix
``sg13g2_tielo``      1       1      a constant for a fix
input ties            4       3      ``sg13g2_tielo``, at most 8 inputs each
====================  ======  =====  =====================================

Every spare input is tied low through the input ties of its island, no
output is connected, and the spare flops have their clock, reset and data
tied low, outside the scan chains. The combinational spares, all tie cells
and the tie nets are ``dont_touch``, so that repair, resizing and buffer
removal leave them. The spare flops are not, because the clock tree builder
stops on a ``dont_touch`` flop. Every spare is fixed in place, so no later
stage moves it.

An engine island is 67.7 um of cells in three rows (255.8 um2, 21 cells) and
a top island 49.9 um in two rows (188.7 um2, 16 cells). The grid points lie
on a pitch of 240 x 240 um in the engine and 400 x 220 um at the top. An
island goes to the free rows nearest its grid point within half a pitch, and
a point with no free rows that near, under a memory, is left out.

=====================  ===================  ====================
figure                 engine               top
=====================  ===================  ====================
grid pitch, um         240 x 240            400 x 220
first point, um        120, 120             130, 110
islands                33                   32
spare cells            693                  512
spare area, um2        8,442                6,038
share of cell area     1.9%                 2.5%
largest distance, um   240 (planned)        240 (planned)
=====================  ===================  ====================

The engine's share is about 1.9% of its standard-cell area, in line with
the 1 to 2% that a block of this size usually carries. At the top the grid
must also reach the south and north channel, where the clock trunk and its
taps stand: 14 of the 32 islands lie in that column, and the 18 islands of
the spine come to about 1.4% of the top's cell area. The largest distance
from any standard cell to the nearest island's centre is planned at one
engine pitch, 240 um. On B7 and T8 the spare check measures 223.2 um and
226.7 um (release run r18; Dehradun-TDEC own checks, Spare cells).


Power
-----

The sign-off's power check runs at the typical corner in func mode, with
the activity of each level's ``workload`` bench at seed 1. Release 1.1
(commit 99d8425, release run r18) takes 57.00 mW in the engine and
238.36 mW at the top, of which 228.02 mW are the four engines at the
activity of their own bench. We split the engine's figure by unit, with
every combinational cell split in equal parts among the register groups
that capture its output and the clock tree split by its sinks (Power by
unit; Power of release 1.1 by unit and pipeline stage):

==================  ======  =====  ==========================================
unit                mW      share  of which
==================  ======  =====  ==========================================
memories            28.56   50.1%  26.76 in the four macros
extrinsic unit      10.57   18.5%  5.76 in the first level, 5.82 in flops
recursion           6.87    12.1%  5.33 in logic
normalization       3.58    6.3%
clock tree          3.19    5.6%   1.29 to the extrinsic unit's flops
branch metrics      1.52    2.7%
start metrics       1.04    1.8%   gated already
other units         1.67    2.9%   step address, links, control, spares
==================  ======  =====  ==========================================

The next release adds clock gating to the engine. A gate saves its group's
flop power and share of the tree in the cycles in which the enable is
false, as counted in the RTL run of the same bench, and quiet logic saves
its power in those cycles. The lower figure keeps the power that a gated
flop's data pin still takes while its data changes.

==================================  ====================================  =======  =============
measure                             enable                                true in  saving, mW
==================================  ====================================  =======  =============
extrinsic unit, stage by stage      ``step``, ``step_valid[0]``,          46.6%    2.85 to 3.74
                                    ``step_valid[1]``, ``first_valid``,
                                    ``second_valid``, ``third_valid``
``beta`` isolated by AND gates      a registered ``step_valid[1]``        46.6%    1.70
into the first level
later levels' logic, quiet behind   ``first_valid``, ``second_valid``,    46.6%    0.82
the gated stages                    ``third_valid``
input link                          ``in_ready``                          4.7%     0.19 to 0.28
output pass                         ``busy || start``                     2.9%     0.21 to 0.32
branch-metric registers             ``op[3]`` is ``OP_TRAINING``,         94.7%    0.05 to 0.07
                                    ``OP_FORWARD`` or ``OP_BACKWARD``
step-address header registers       ``header_first``, ``header_second``   0.1%     0.28 to 0.40
step counters                       ``start_training || step_forward      94.7%    0.00 to 0.01
                                    || step_backward``
==================================  ====================================  =======  =============

Together they take 6.10 to 7.34 mW, which brings the engine to 49.67 to
50.91 mW. The target for the next release is at most 52.40 mW, 8% below
57.00 mW. The largest group outside the plan is the pair of forward-metric
read registers, used in 46.6% of the cycles and worth 0.44 mW on the read
strobe of the cycle before. The recursion and normalization are busy in
94.8% of the cycles and leave little to gate. At the top, whose own cells
take 10.35 mW, the order queue, the staging records and the dispatcher's
queue and lanes change in under 3% of the cycles and take 3.78 mW of
flops and tree.

Release 1.2 builds these gates (RTL freeze). The gates of the output pass
and of the address generator's header and training registers, whose
registers have an asynchronous reset, are also open while reset is asserted,
so that those registers take their reset in a two-state simulation in which
the reset is held from power-up and gives no edge (design review, G2). On
the gated engine's layout B9 the sign-off's power check gives 51.16 mW
against 57.00 mW in release 1.1: sequential 10.99 mW (14.39), combinational
10.23 mW (12.66), clock tree 3.25 mW (3.19) and memories 26.70 mW (26.76),
in the recorded sign-offs r23 and r24. The split by unit of the first
gated layout is Power by unit of the gated engine (run r20).

Scan and test
-------------

Each engine has two chains on its scan ports, stitched by location after
global placement (Placement of both levels), with a lockup latch at each end.
The top has two chains of its own in the ``clk`` domain and one in the
``hclk`` domain, and eight chains through the engines (``scan_in[2e+c]`` into
chain c of engine e). Chains never mix clocks. Clock gates (``sg13g2_slgcp_1``
behind a wrapper) are enabled by ``scan_en``.

RTL freeze
----------

The RTL was frozen at commit 66ee934, once both levels had passed their
whole sign-off runs (engine layout B4, top layout T4) and flat timing across
both levels had passed on the routed layouts. The whole sign-off of both
levels passed again from a clean checkout of commit 3aa0e86 with the RTL
unchanged, and releases 1.0, 1.0.1 and 1.1 kept it.

The engine's RTL changed once since, for power. Release 1.1's sign-off put
the engine at 57.00 mW, and the split of that figure by unit and register
group in run record r19 (Power of release 1.1 by unit and pipeline stage)
showed that the planned clock gates and the isolation of ``beta`` could take
it below the 52.40 mW target. Commit c6c0083 added those gates (Power), and
commit 9bd35a8 opens the gates of registers with an asynchronous reset while
the reset is asserted (design review G2). They changed nothing else in what
the engine does: the locked testbenches and model pass with the same cycle
counts, and the engine and top go through the whole sign-off again. The
top's own cells are not gated. Its ``clk`` registers hang from the one spine
tap that is balanced against the engines, and a gated group would sit one
gate (0.26 to 0.44 ns at the slow corner) deeper and need a tap of its own,
for at most 4% of the subsystem's power.

The top's RTL changed once since, for a failing test: commit 58caeeb adds
the Waveform table's multiple-of-15 rule to the depuncturer's entry check
(design review W1), and the top was laid out and signed off again on the
same engine layout. Every other file under ``rtl/`` stays as at commit
66ee934, and a later change again needs a reason from a report, a review or
a failing test, named in its commit message and in the design review.

Open items
----------

* The A and B exchange convention and the permutation formula follow the
  plan's code facts. They are open until confirmed against the turbo code
  clause of the DVB-RCS2 lower layers standard (Second Generation DVB
  Interactive Satellite System, Part 2: Lower Layers for Satellite), which
  the project does not hold.
