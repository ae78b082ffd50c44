Sandhill-SIC interface
======================

Outside the block you see ``sic_top`` with four sample streams, an estimate stream, a
soft-bit stream and the configuration ring. Inside, each ``sic_node`` meets the top on its
estimate, head and launch, Gram and chain ports. The arithmetic and formats behind the data
are in the Sandhill-SIC plan.

Cycle numbers are clk_core cycles unless a clock is named. A signal is "in cycle c" when it
is sampled by the rising edge that ends cycle c. Every input named below is registered
next to its pin, and every output comes from a register next to its pin. Ready and valid
outputs are then gated by their domain's reset status. A transfer on an AXI4-Stream port
completes at an edge where tvalid and tready are both high.

Top ports
---------

========================================  ===  =====  =========  ============
Port                                      Dir  Width  Clock      Meaning
========================================  ===  =====  =========  ============
``clk_core``, ``rst_core_n``              in   1                 core clock, active-low core reset
``clk_fe<n>``, ``rst_fe<n>_n``            in   1                 front-end clock and reset of node n (n = 0 to 3)
``fe<n>_tdata``                           in   32     clk_fe<n>  samples of node n's eight antennas, two per beat
``fe<n>_tvalid``, ``fe<n>_tlast``         in   1      clk_fe<n>  beat valid, last beat of an RE
``fe<n>_tuser``                           in   10     clk_fe<n>  RE tag: group, start of symbol, symbol number
``fe<n>_tready``                          out  1      clk_fe<n>  node n takes a beat
``est_tdata``                             in   128    clk_core   one antenna's channel entries for the eight users
``est_tvalid``, ``est_tlast``             in   1      clk_core   beat valid, last of the 32 beats of an update
``est_tuser``                             in   5      clk_core   subband group of the update
``est_tready``                            out  1      clk_core   the top takes an estimate beat
``soft_tdata``                            out  32     clk_core   soft word of one layer
``soft_tvalid``, ``soft_tlast``           out  1      clk_core   beat valid, last of the eight beats of an RE
``soft_tuser``                            out  6      clk_core   [4:0] group, [5] start of symbol of the RE
``soft_tready``                           in   1      clk_core   the decoder takes a beat
``clk_ring``, ``rst_ring_n``              in   1                 ring clock, active-low ring reset
``ring_in_data``, ``ring_in_frame``       in   1      clk_ring   serial frame into the ring
``ring_out_data``, ``ring_out_frame``     out  1      clk_ring   serial frame out of the ring
``clk_scan``, ``scan_mode``, ``scan_en``  in   1                 scan clock, test mode, shift enable
``scan_in``                               in   8      clk_scan   chain inputs
``scan_out``                              out  8      clk_scan   chain outputs, 0 in RTL, stitched by the flow
========================================  ===  =====  =========  ============

The sample ports of node n pass from the top's pins to the node's pins with no logic, only
buffers inserted by the flow.

Port timing
~~~~~~~~~~~

Budgets are counted from the mean clock arrival at the port registers, in func mode.

===================================================================  =======================  =======================
Ports                                                                Direction of the budget  Budget outside the pins
===================================================================  =======================  =======================
``est_tdata``, ``est_tvalid``, ``est_tlast``, ``est_tuser``          input                    400 ps
``est_tready``                                                       output                   400 ps
``soft_tdata``, ``soft_tvalid``, ``soft_tlast``, ``soft_tuser``      output                   445 ps
``soft_tready``                                                      input                    445 ps
``fe<n>_tdata``, ``fe<n>_tvalid``, ``fe<n>_tlast``, ``fe<n>_tuser``  input                    815 ps
``fe<n>_tready``                                                     output                   815 ps
``ring_*``                                                           both                     5 ns
===================================================================  =======================  =======================

Sample stream
-------------

One RE of node n is four beats. Beat b (0 to 3) carries antennas 2b and 2b + 1 of the node,
which are global antennas 8n + 2b and 8n + 2b + 1:

================  ============
Bits              Content
================  ============
[7:0], [15:8]     y(2b) I, y(2b) Q
[23:16], [31:24]  y(2b+1) I, y(2b+1) Q
================  ============

``fe<n>_tlast`` is high on beat 3 and only there. ``fe<n>_tuser`` is the same on all four
beats, and the node uses beat 0's:

=====  ============
Bits   Field
=====  ============
[4:0]  subband group
[5]    start of symbol (sos), set on the first RE of each OFDM symbol
[9:6]  symbol number modulo 16, one higher at each start of symbol
=====  ============

The four sources must give the same tag to the same RE. The top launches an RE only when
the four heads carry equal tags, so the symbol number is what tells apart two symbols that
start with the same group.

A beat with tlast before beat 3, or a beat 3 without tlast, misframes the RE. The node
discards the partial RE, sets its sticky MISFRAME bit and drops beats until the first beat
of an RE with sos set. An RE starts at the first beat after a tlast, so after a beat 3
without tlast the node drops beats through the next tlast before it looks for sos. The RE
it restarts on is marked as following a flush, and the top realigns when it reaches the
head. Whether that realignment sets REALIGN is given under Realignment.

``fe<n>_tready`` can fall at any time. The FIFO holds 16 beats, and the sources are throttled
to one RE per 16 core cycles in steady state.

Estimate stream
---------------

An update of group g is 32 beats. Beat b carries global antenna b and goes to node b/8
as antenna b mod 8. ``est_tdata`` holds H(a,u) I at [16u+7:16u] and H(a,u) Q at
[16u+15:16u+8] for users u = 0 to 7. ``est_tuser`` is taken from the first beat.
``est_tlast`` is expected on beat 31 (counting from 0). If it comes on another beat or not
at all, the top sets STATUS.EST_FRAME and still ends the update after 32 beats.

``est_tready`` is high for single cycles, and beats are taken at least 3 cycles apart. The
update runs this way:

1. The top sees a first beat waiting on ``est_tvalid``. From that cycle, group g is invalid
   and no RE of g is launched.
2. The top takes the first beat only when no RE of g is launched and not yet output, no
   earlier update is still being processed, the core's configuration copy is valid and all
   four nodes show ``est_ready``. An RE counts as output once it has left the soft-bit
   buffer for the output stage, which holds two REs in front of ``soft_tdata``.
3. The top writes the 32 beats into the nodes' channel stores.
4. The top starts the Gram formers, collects the summed Gram terms with 36 Gram tokens,
   computes the order and writes the group's eight order-table words.
5. Group g becomes valid again, and the next update may start.

An RE of g launched before step 1 runs on the old estimates. An RE of g launched after step
5 runs on the new ones. An RE of g at the heads waits, and because heads are taken in order,
all launches wait with it until step 5. A group that has never been loaded, or has not been
loaded since a core reset, is invalid, and its REs wait at the heads in the same way.

If the next update of g already waits when an update of g ends, g is valid for a moment in
between. An RE of g at the heads can then still be launched on the estimates of the update
that has just ended, before the next update takes its first beat. A waiting update of
another group makes that group invalid from its first waiting cycle, as in step 1.

Soft-bit stream
---------------

Each RE is output as eight beats in launch order. Beat l carries the soft word of layer l,
and ``soft_tlast`` is high on beat 7. ``soft_tuser`` is the RE's group and sos flag, the
same on all eight beats.

=======  =========  ========================  =========
Bits     LLR        Bit of the 64-QAM symbol  Range
=======  =========  ========================  =========
[5:0]    LLR0 of I  b0                        -31 to 31
[11:6]   LLR0 of Q  b1                        -31 to 31
[16:12]  LLR1 of I  b2                        -15 to 15
[21:17]  LLR1 of Q  b3                        -15 to 15
[26:22]  LLR2 of I  b4                        -15 to 15
[31:27]  LLR2 of Q  b5                        -15 to 15
=======  =========  ========================  =========

A positive LLR means bit 0. Each LLR is two's complement and saturates symmetrically, so a
field never reads -32 (LLR0) or -16 (LLR1, LLR2): a value that would, saturated or not, is
given as -31 or -15. The symmetric ranges start at release 1.2. Release 1.1 gives -32 to 31
and -16 to 15, and is otherwise the same at every port.

When ``soft_tready`` stays low, REs collect in the soft-bit buffer. Launches stop when 64 REs
wait there. The output stage holds two more, so up to 66 REs are launched and not yet sent
while ``soft_tready`` is low. The heads and FIFOs then fill and ``fe<n>_tready`` falls. No
RE is lost to back-pressure.

Configuration ring
------------------

Frame format
~~~~~~~~~~~~

``ring_in_frame`` is high for exactly the frame's bit cycles, and ``ring_in_data`` carries
one bit per clk_ring cycle, each field LSB first:

=======  ============
Bits     Field
=======  ============
0 to 2   hop address
3        1 for a write, 0 for a read
4 to 7   register address
8 to 23  data
=======  ============

Each ring node delays frame and data by one ring cycle and decrements the hop address
(modulo 8) as it passes. A node is addressed when the hop address it receives is 0. So hop
address 0 addresses the top and 1 to 4 address node0 to node3. An addressed read replaces
bits 8 to 23 with the register's value. An addressed write takes effect after bit 23. A
frame shorter than 24 bits writes nothing. It otherwise passes as the start of a full frame
would, with the hop bits it carries lowered and an addressed read's data bits replaced.
Bits after bit 23 pass unchanged. A frame leaves on ``ring_out_*`` 8 ring cycles after it
entered (an input register, five ring nodes and two return registers), with its hop address
lowered by 5. Leave at least one idle cycle between frames.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 10 16 8 14 40

   * - Hop
     - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0 (top)
     - 0
     - ID
     - RO
     - 0x5C12
     - 0x5C11 in releases 1.2 and 1.3, 0x5C01 in release 1.1. The REALIGN rule of
       Realignment applies from 0x5C12.
   * - 0 (top)
     - 1
     - NOISE
     - RW
     - 0x0010
     - noise term N, 16 bits
   * - 0 (top)
     - 2
     - STATUS
     - RO
     - 0
     - bit 0 REALIGN (the top realigned after the first launch since the core reset, see
       Realignment), bit 1 EST_FRAME (est_tlast not on beat 31)
   * - 1 to 4 (node)
     - 0
     - ID
     - RO
     - 0x5C02
     -
   * - 1 to 4 (node)
     - 1
     - AMPLITUDE
     - RW
     - 0x0100
     - A in 12 bits with 10 fraction bits, bits 15 to 12 read 0
   * - 1 to 4 (node)
     - 2
     - STATUS
     - RO
     - 0
     - bit 0 LANE_LATE (a hop found its lane job unfinished), bit 1 MISFRAME

Other addresses read 0. Writes to RO and unused addresses are ignored. STATUS bits are
sticky and are cleared only by a core reset. They reach the ring through a synchroniser, so a
read shows a change of a STATUS bit, set or cleared, a few ring cycles after it happens. A
read that overlaps a core reset can therefore show the value from before the reset, and a
read that starts after the reset is released shows the cleared value.

Configuration copy
~~~~~~~~~~~~~~~~~~

The core runs on copies of NOISE and AMPLITUDE. After a completed write, the ring node
toggles a request, and the core copies the register when the synchronised toggle changes.
Every addressed core holds the new value by the time the frame's last bit leaves
``ring_out``. The Gram formers take AMPLITUDE at ``gram_start``. The order unit takes NOISE
once, as it starts an update's order, and uses that value for all eight layers. A write
during an update is used by that update if the core holds it before the value is taken and
by the next update otherwise, never by part of the layers. Tables already written keep their
values until the group's next update, so load every group again after you change either
register.

Node ports
----------

All chain, estimate, launch and Gram ports are on clk_core.

========================================  ===  =====  ========  ============
Port                                      Dir  Width  Clock     Meaning
========================================  ===  =====  ========  ============
``clk_core``, ``rst_core_n``              in   1                core clock and reset
``clk_fe``, ``rst_fe_n``                  in   1                front-end clock and reset
``clk_ring``, ``rst_ring_n``              in   1                ring clock and reset
``clk_scan``, ``scan_mode``, ``scan_en``  in   1                test
``scan_in``                               in   8      clk_scan  chain inputs
``scan_out``                              out  8      clk_scan  chain outputs, 0 in RTL
``fe_tdata``                              in   32     clk_fe    samples, as ``fe<n>_tdata`` at the top
``fe_tvalid``, ``fe_tlast``               in   1      clk_fe    beat valid, last beat of an RE
``fe_tuser``                              in   10     clk_fe    RE tag, as ``fe<n>_tuser``
``fe_tready``                             out  1      clk_fe    the node takes a beat
``est_valid``                             in   1      clk_core  one-cycle estimate beat
``est_addr``                              in   8      clk_core  g*8 + a
``est_data``                              in   128    clk_core  eight users' H for this antenna, as ``est_tdata``
``est_ready``                             out  1      clk_core  the node can take a beat
``head_valid``                            out  1      clk_core  a whole RE is at the head
``head_tuser``                            out  10     clk_core  the head's tag, as ``fe_tuser``
``head_flushed``                          out  1      clk_core  the head is the first after a flush or misframe
``launch_valid``, ``launch_drop``         in   1      clk_core  launch (drop 0) or discard (drop 1) of the head
``launch_slot``                           in   4      clk_core  residual slot
``launch_group``                          in   5      clk_core  group of the RE
``launch_order``                          in   24     clk_core  layer of rank r at [3r+2:3r]
``gram_start``                            in   1      clk_core  one-cycle pulse, form the group's Gram rows
``gram_group``                            in   5      clk_core  group, valid with ``gram_start``
``gram_done``                             out  1      clk_core  one-cycle pulse, all eight rows written
``chain_in_valid``                        in   1      clk_core  token present
``chain_in_kind``                         in   2      clk_core  0 first, 1 data, 2 Gram, 3 reserved
``chain_in_slot``                         in   4      clk_core  residual slot
``chain_in_decided``                      in   3      clk_core  layer whose decision the token carries (Gram token: row j)
``chain_in_next``                         in   3      clk_core  layer whose sum is asked (Gram token: column k)
``chain_in_symbol``                       in   6      clk_core  [2:0] I code, [5:3] Q code of the decided layer
``chain_in_sum_i``, ``chain_in_sum_q``    in   21     clk_core  running sum, signed, residual LSB
``chain_out_*``                           out  as in  clk_core  the same fields after this node's hop
``ring_in_data``, ``ring_in_frame``       in   1      clk_ring  ring from the previous ring node
``ring_out_data``, ``ring_out_frame``     out  1      clk_ring  ring to the next ring node
========================================  ===  =====  ========  ============

Head and launch
~~~~~~~~~~~~~~~

The node shows a whole RE at the head on ``head_valid``, ``head_tuser`` and
``head_flushed``. One further RE can assemble behind it. A launch (``launch_drop`` low)
passes the head to the matched filter, and the top launches an RE into all four nodes in the
same cycle. A drop (``launch_drop`` high) discards the head, and the top drops heads in one
node or in several. When the top drives ``launch_valid`` in cycle L:

* With ``launch_drop`` low, the node registers the launch in cycle L + 1, passes the head's
  samples with the slot and group to the matched filter, writes the slot's context (group,
  order) and frees the head.
* With ``launch_drop`` high, the node frees the head and does nothing else.
* From cycle L + 3, ``head_valid`` is low or shows the next head.

The top launches or drops only a head that it has seen valid, and after a launch or drop to
a node it uses that node's head outputs again from cycle L + 3 (a settle time of 4 cycles
in its own registers). Launches with drop low come at least 16 cycles apart. The matched
filter presents all eight residual writes of a launch by cycle L + 30, and they are always
accepted.

Node estimate port
~~~~~~~~~~~~~~~~~~

``est_ready`` is a registered output. It is high when no beat is held, no beat is at the pin
in the cycle before, the node's configuration copy is valid and the core is out of reset. A
beat is ``est_valid`` for one cycle with ``est_addr`` and ``est_data``. The top sends a beat
to a node in cycle c only when it saw ``est_ready`` high in a cycle after the previous beat
to that node, and when that beat was in cycle c - 5 or earlier. A beat sent under these
rules is never lost. The node writes it into the channel store in a cycle where the matched
filter does not read.

Gram former
~~~~~~~~~~~

``gram_start`` is a one-cycle pulse with ``gram_group``. The top sends it when all 32 beats
of the update are written and all four nodes show ``est_ready``. The node forms its partial
Gram matrix of that group, keeps the eight diagonals D_n(j) and writes the eight row words
into its Gram store. ``gram_done`` is a one-cycle pulse after the eighth row write. The
diagonals and the group taken at ``gram_start`` are held until the next ``gram_start``.
The top sends Gram tokens only after it has seen ``gram_done`` from all four nodes, and it
sends no ``gram_start`` while Gram tokens of the previous update are on the chain.

Chain
~~~~~

The chain is valid-only, with no back-pressure and at most one token per cycle. A token on
``chain_in_*`` in cycle c appears on ``chain_out_*`` in cycle c + 4 with the same fields
and a new sum. For the data formats see the Sandhill-SIC plan, section Arithmetic.

.. list-table::
   :header-rows: 1
   :widths: 12 30 58

   * - Kind
     - Fields set by the top
     - Node's hop
   * - 0, first
     - slot, next = order[0], decided and symbol 0
     - sum + r(slot, next)
   * - 1, data (token i = 1 to 7)
     - slot, decided = order[i-1], next = order[i], symbol = codes of rank i-1
     - sum + r(slot, next) - T(next, decided) d
   * - 2, Gram
     - decided = j, next = k (j <= k), slot 0, symbol 0
     - sum + (D_n(j), 0) if j = k, else sum + T(j, k) of the latched group
   * - 3
     - reserved
     - forwarded unchanged

Every token that the top injects into node0 starts with sum 0. The top receives each token's
sum from node3 and meets these rules:

* Token 0 of an RE reaches node0's ``chain_in`` in cycle L + 32 or later.
* Node3's ``chain_out`` to node0's ``chain_in`` takes exactly 9 cycles, in which token i is
  sliced and returns as token i + 1 (i = 0 to 6). Token i + 1 therefore enters node0
  exactly R = 25 cycles after token i.
* Node0 has one injection point. A returning token takes it first, then a first token, then
  a Gram token. A first token waits in a queue of four, and no RE is launched while the
  queue is full.
* The 36 Gram tokens (j <= k) of an update are sent in any order.
* A slot is freed when token 7's sum reaches the top. The top never launches into a slot
  before that.

At each node, the lane job that prepares token t must finish before the hop of token t. A
hop that finds its job unfinished sets LANE_LATE, and that RE's output is wrong.

Shared resources
----------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Requests that meet
     - Outcome
   * - Channel-store write against matched-filter read
     - The read takes the cycle and the write waits in the node. The update blocks and
       drains its group first, so no read ever meets a write to the same word. Against
       other groups' words the order is free.
   * - Gram-store row write against lane and Gram-token reads
     - Reads go first and the row write waits. No RE of the group is in flight during its
       update and Gram tokens follow ``gram_done``, so no read meets a write to the same
       word. Against other groups' rows the order is free.
   * - Residual read and write to one word in one cycle
     - The read returns the old word. A hop reads a layer's residual only after the lane
       has written it back (else LANE_LATE), and a slot's new residuals are written only
       after its old RE has been freed, so the design never relies on this case.
   * - Order-table write against launch, slicer and output reads
     - Reads go first (slicer, launch, output), and the write waits. During an update its
       group is invalid and has no RE in flight, so no read meets its words. The group
       becomes valid after the eighth word is written.
   * - Soft-bit buffer write against read
     - The slicer's write goes first and the output read waits. An RE's words are read only
       after all four are written, and a soft slot is written again only after its RE has
       been read, so no read meets a write to the same word.
   * - Estimate update against in-flight REs of its group
     - Launches of the group are blocked from the first waiting beat. The update starts
       when the group's launched REs have been output, and launches of the group resume
       when its order is written. Each RE runs wholly on the old or wholly on the new
       estimates.
   * - Ring write against the core's copy
     - The ring holds the register for at least one frame after the toggle, so the core
       copies either the old or the new value, never a mix. A core request that arrives
       during a frame is answered in the first ring cycle with no frame.
   * - Launch against a head that is being replaced
     - The top uses a node's head outputs only from cycle L + 3 after a launch or drop, so
       it never launches one head twice.

Resets at the ports
-------------------

Every ready and valid output falls at once when its domain's reset asserts, because it is
gated by the reset status, which falls asynchronously. No transfer completes at or after
the asserting edge while the logic behind the port is in reset. Inputs are ignored during
reset.

.. list-table::
   :header-rows: 1
   :widths: 18 44 38

   * - Reset
     - Outputs held low
     - After release
   * - ``rst_core_n``
     - At the top ``est_tready``, ``soft_tvalid`` and every ``fe<n>_tready``. Between the
       levels ``est_ready``, ``head_valid``, ``gram_done``, ``chain_out_valid``,
       ``launch_valid``, ``est_valid``, ``gram_start`` and ``chain_in_valid``.
     - ``est_tready`` stays low until the configuration copy has arrived. ``fe<n>_tready``
       rises a few clk_fe cycles after release.
   * - ``rst_fe<n>_n``
     - ``fe<n>_tready``
     - ``fe<n>_tready`` rises a few clk_fe cycles after release.
   * - ``rst_ring_n``
     - ``ring_out_frame``
     - Send no frame in the first 4 ring cycles after release.

A core reset clears every STATUS bit. From release 1.4 (top ID 0x5C12) it also clears the
top's flag that records a launch, so the realignment of the first traffic after the reset
leaves REALIGN clear (see Realignment). The flag is on no scan chain and is left unknown by
scan shift, and a core reset while ``scan_mode`` is high does not clear it. After scan shift,
apply a core reset of at least the minimum length with ``scan_mode`` low before you read
REALIGN. Shift also loads the ring registers, which a core reset leaves, so after shift you
must also assert ``rst_ring_n``, with its idle time, or write NOISE and every AMPLITUDE
again.

A beat offered at the asserting edge is not taken, and you send it again after the reset
if it is still wanted. A core reset can cut a soft-bit RE before its tlast, so the decoder
must discard a partial RE at a core reset. The effect of each reset on the state behind the
ports and the minimum reset lengths are given in the Sandhill-SIC plan, section Resets.

A sample source may resume at any beat after a reset, because the node drops beats until the
first beat of an RE with sos set. After a core reset alone the node still knows where each RE
starts. After a front-end reset it cannot see where the source stopped, so it takes the first
beat it receives as the start of an RE. If the source resumed in the middle of a
start-of-symbol RE, that beat carries sos, and the rest of the RE is taken as a new RE until
its tlast shows it misframed. A misframe of the first RE that a node takes after any reset
is therefore not reported. Beats that the node drops while it looks for sos are not checked
for framing, so the exempt RE is the first one taken, not the first one sent. The node
discards the partial RE and drops beats as after a misframe, and MISFRAME stays clear. A
misframe of any later RE sets MISFRAME.

Realignment
-----------

The top compares the four heads when all four are valid. If their tags differ (group, sos
or symbol number), or any head is marked as following a flush, the top realigns:

1. It drops every valid head that is not a start of symbol.
2. Among the heads that are a start of symbol, it takes as target the newest symbol, the
   one whose number is 0 to 7 ahead (modulo 16) of all the others, and drops the heads with
   another symbol number.
3. When all four heads are a start of symbol with the target number and equal groups, it
   leaves realignment and launches them normally, ignoring ``head_flushed`` on these four
   heads. If their groups differ, it drops all four and goes on.

The four nodes must therefore never drift more than 7 symbols apart. REs between the
disturbance and the target symbol are lost in all four nodes, and the output stays in
launch order. After a core reset, every node's first head follows a flush, so the first
traffic after a core reset always passes through a realignment.

A realignment sets STATUS.REALIGN only if an RE has been launched since the last core reset.
An RE counts as launched when the top has driven ``launch_valid`` to all four nodes with
``launch_drop`` low. The drops of a realignment, to one node or to all four, do not count.
REALIGN is set in the first cycle of a realignment only, as the top decides it on the head
outputs that it uses (from cycle L + 3 after its last launch or drop to each node). The
realignment that leads to the first launch after a core reset therefore leaves REALIGN clear,
and every later realignment sets it. Only one realignment can come before the first launch,
because its last step leaves four agreeing heads that wait until they are launched. A block
that has launched nothing since its core reset shows REALIGN clear, whatever its heads do,
and gives no soft-bit output either. The converse does not hold, because an RE takes more than
224 cycles from its launch to its first soft-bit beat (longer while ``soft_tready`` is low),
so REALIGN can be set before the first beat appears. This rule starts at release 1.4 (top ID
0x5C12). Earlier releases set REALIGN at every realignment, the first one after a core reset
included.

REALIGN records the top's realignment, not a node's event, so MISFRAME can be set while
REALIGN is clear. A misframe during the first realignment after a core reset is absorbed by
that realignment and never sets REALIGN. Otherwise REALIGN follows a misframe only when the
flushed head reaches the compare after a launch, which waits while launches are held (before
the first launch, during an update of the head's group, or with 64 REs in the soft-bit
buffer).
