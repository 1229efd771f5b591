====================
Kaimai-TXS interface
====================

The block has four functional interfaces and a scan port. Flits enter from the
fabric on the west edge and leave on four sublinks on the east edge. The
receive layer returns credits, acknowledgments and NACKs on the south edge,
and software reaches the registers over APB on the north edge. The rules that
decide what the block sends (arbitration, striping, replay and the header) are
in *Kaimai-TXS specification*. This document gives what is seen at each port
and register, and the outcome wherever requests meet.

Ports
=====

Ports on core_clk, tx_clk and pclk are sampled or launched at the rising edge.
All resets are active low and asynchronous to the clocks.

================= === ===== ======== =====================================================
port              dir width clock    meaning
================= === ===== ======== =====================================================
``core_clk``      in  1              core clock, 850 MHz or 1 GHz, from the GPU clock spine
``tx_clk``        in  1              sublink clock, 781.25 MHz, from the PHY transmit PLL
``pclk``          in  1              APB clock, 100 MHz
``core_rst_n``    in  1     async    core (link) reset
``tx_rst_n``      in  1     async    sublink reset
``presetn``       in  1     async    APB reset
``fab_valid``     in  1     core_clk a flit is offered
``fab_vc``        in  3     core_clk VC of the offered flit
``fab_data``      in  256   core_clk the flit, header in [31:0]
``fab_ready``     out 8     core_clk bit v: VC v accepts a flit at the next edge (registered)
``rx_crd_inc``    in  32    core_clk bits [4v+3:4v]: credits returned for VC v (0 to 15)
``rx_ack_valid``  in  1     core_clk an acknowledgment is present
``rx_ack_seq``    in  8     core_clk tag acknowledged, with all older outstanding tags
``rx_nack_valid`` in  1     core_clk a NACK is present
``rx_nack_seq``   in  8     core_clk tag from which to replay
``slN_data``      out 64    tx_clk   one beat of a flit on sublink N (N = 0 to 3, registered)
``slN_valid``     out 1     tx_clk   ``slN_data`` holds a beat (registered)
``apb_addr``      in  12    pclk     byte address, [1:0] ignored
``apb_sel``       in  1     pclk     APB select
``apb_enable``    in  1     pclk     APB access phase
``apb_write``     in  1     pclk     1 for a write
``apb_wdata``     in  32    pclk     write data
``apb_rdata``     out 32    pclk     read data, valid with ``apb_ready``
``apb_ready``     out 1     pclk     the access completes in this cycle
``apb_slverr``    out 1     pclk     the access failed, valid with ``apb_ready``
``scan_en``       in  1              0 in functional mode, 1 in scan shift
``scan_in``       in  16    shift    chain inputs
``scan_out``      out 16    shift    chain outputs (0 in the RTL, chains are stitched in
                                     the netlist)
================= === ===== ======== =====================================================

In the module header the ports are ordered clocks, resets, ``fab_``, ``rx_``,
``sl0`` to ``sl3``, ``apb_`` and ``scan_``. The block has one parameter,
``FIFO_DEPTH`` (4 to 7, default 7), which changes no port behavior except
how many flits a sublink can hold.

Port budgets
------------

The budgets are the share of the clock period that the outside world takes.
Fabric, return and APB budgets count from the mean clock arrival at the port
registers, because the top balances core_clk from the spine. Sublink budgets
count from the ``tx_clk`` pin, because the PHY captures them on its own PLL
clock, which our tree does not delay.

============ ======= ============= ======================================
ports        edge    clock         external delay
============ ======= ============= ======================================
``fab_*``    west    core_clk      530 ps in, 530 ps out (45%)
``rx_*``     south   core_clk      590 ps in (50%)
``slN_*``    east    tx_clk        512 ps out (40%), from the pin
``apb_*``    north   pclk          5 ns in, 5 ns out
``scan_*``   south   shift_clk     set for the shift mode
============ ======= ============= ======================================

The table gives the standard grade. The 1 GHz grade is given below.

Speed grades
------------

The block comes in two speed grades, which differ only in the frequency of
core_clk. Both have the same outline, pins, pin order, registers and behavior
at every port, and the same layout is signed off under both. The fabric and
return budgets stay at 45% and 50% of the core_clk period, rounded up to the
next 10 ps.

============================== ================================ ==================================
figure                         850 MHz (standard grade)         1 GHz
============================== ================================ ==================================
core_clk period                1.176 ns                         1.000 ns
core_clk setup uncertainty     35.29 ps                         30 ps
hold uncertainty, all clocks   10 ps                            10 ps
``fab_*``                      530 ps in, 530 ps out            450 ps in, 450 ps out
``rx_*``                       590 ps in                        500 ps in
tx_clk and ``slN_*``           781.25 MHz, 512 ps out           781.25 MHz, 512 ps out
pclk and ``apb_*``             100 MHz, 5 ns in, 5 ns out       100 MHz, 5 ns in, 5 ns out
hand-off SDC, ``func``         ``kaimai_txs.sdc``               ``kaimai_txs_1ghz.sdc``
hand-off SDC, ``shift``        ``kaimai_txs_shift.sdc``         ``kaimai_txs_1ghz_shift.sdc``
============================== ================================ ==================================

The integrating top reads the hand-off SDC of the grade at which it runs
core_clk, the ``func`` file for functional timing and the ``shift`` file for
scan shift. Latencies and ``REPLAY_TIMEOUT`` count core_clk cycles and do
not change between the grades, so they are shorter in time at 1 GHz. The
figures that follow from the period are given in *Kaimai-TXS
specification*, section Speed grades.

Compact derivative
------------------

The block also comes as a compact derivative, a second layout of the same
design. It has the module ``kaimai_txs`` with the same ports, and its abstract
is views/compact/kaimai_txs.lef. It keeps the height of the standard block and
is 21.924 um narrower, which takes 13.2% off the die area.

=========== ====================== ============================
figure      standard block         compact derivative
=========== ====================== ============================
abstract    views/kaimai_txs.lef   views/compact/kaimai_txs.lef
die         166.644 x 107.46 um    144.72 x 107.46 um
die area    17,907.6 um2           15,551.6 um2
core        162.324 x 103.14 um    140.4 x 103.14 um
margin      2.16 um                2.16 um
=========== ====================== ============================

Every pin keeps its edge, layer and size. A span gives the lowest and highest
pin centre along the edge, in um from the lower left corner of the die (y on
the west and east edges, x on the north and south edges).

===================================== ===== ===== ===== ================== ==================
pins                                  edge  count layer standard span      derivative span
===================================== ===== ===== ===== ================== ==================
``fab_*``                             west  268   M4    0.780 to 102.828   0.780 to 102.828
``sl0_*``                             east  65    M4    81.612 to 106.188  81.612 to 106.188
``sl1_*``                             east  65    M4    56.268 to 79.500   56.268 to 79.500
``sl2_*``                             east  65    M4    27.948 to 51.180   27.948 to 51.180
``sl3_*``                             east  65    M4    1.740 to 25.836    1.740 to 25.836
``tx_clk``, ``tx_rst_n``              east  2     M4    54.540 to 54.636   54.540 to 54.636
``core_clk``                          north 1     M5    5.964              5.964
``apb_*``                             north 81    M5    50.028 to 83.244   9.996 to 43.212
``pclk``, ``presetn``, ``core_rst_n`` north 3     M5    55.980 to 56.172   15.948 to 16.140
``rx_*``                              south 50    M5    56.748 to 61.452   56.748 to 61.452
``scan_*``                            south 33    M5    36.684 to 54.924   36.684 to 54.924
===================================== ===== ===== ===== ================== ==================

The west pins keep their places, and the east pins keep their y and move
21.924 um west with the east edge. The top's fabric and PHY routes therefore
do not change between the two layouts. core_clk stays at the northwest corner.
The other north pins move 40.032 um west (417 M5 tracks) in the same order, so
that they lie over the APB registers above the VC queues. The receive return
and scan pins keep their places on the south edge, over the scheduler column.
The pin check of the compact layout holds its abstract to the standard one by
these rules.

Ram256 derivative
-----------------

The ram256 derivative is the compact derivative with its replay buffer in
one 256x256 RAM in place of the two 256x128 RAMs. Its ports, pins, registers,
function and latencies are those of the compact derivative. Its abstract,
views/ram256/kaimai_txs.lef, has the compact outline and every pin of
views/compact/kaimai_txs.lef, signal and supply, on the same edge, layer,
place and size. The pin check of the ram256 layout holds the two abstracts
equal shape for shape. A top built on the compact derivative therefore
changes only the views it reads.

All three abstracts describe the macro ``kaimai_txs``, so a top reads one of
them and not more.

Fabric ingress
==============

A flit moves at a rising core_clk edge at which ``fab_valid`` and
``fab_ready[fab_vc]`` are both high. At most one flit moves per cycle.

* ``fab_ready`` is registered and does not depend on ``fab_valid``. The
  source may change or withdraw an offer at any edge at which it did not move.
* ``fab_ready[v]`` after an edge is high when VC v holds at most 15 flits
  after that edge and the core domain is out of reset. A flit counts from the
  edge at which it moves until the edge at which its queue slot is read,
  which is the edge after its grant is registered. A flit that moved is
  therefore not refused later, and a full VC reopens after the edge that
  reads its oldest flit.
* ``fab_ready`` does not depend on ``CTRL.LINK_EN``. Flits can be queued
  before the link is enabled.
* The header's vc field should equal ``fab_vc``. When it does not, the flit is
  queued by ``fab_vc``, ``VC_MISMATCH_COUNT`` counts it and the header leaves
  the block with vc equal to ``fab_vc``.
* Bits ``[7:3]`` (len) and ``[255:32]`` leave unchanged. Bits ``[15:8]`` and
  ``[31:16]`` of the offered flit are ignored and replaced by the sequence tag
  and the CRC.

Receive returns
===============

All return ports are sampled at each core_clk edge.

* ``rx_crd_inc`` has no valid bit. Each 4-bit field is the number of credits
  returned for its VC in that cycle, so 0 means none. A return sampled at edge
  1 is in the counter at edge 2 and can be spent by a grant at edge 3. A
  counter saturates at 1023, and credits returned beyond that are lost.
* ``rx_ack_seq`` with ``rx_ack_valid`` acknowledges that tag and all older
  outstanding tags. A tag outside the window is counted in
  ``ACK_IGNORED_COUNT`` and has no other effect.
* ``rx_nack_seq`` with ``rx_nack_valid`` asks for a replay from that tag to
  the newest flit. A tag outside the window is counted in
  ``NACK_IGNORED_COUNT``. Any NACK, inside the window or not, holds off the
  grant at the next edge.
* While ``CTRL.LINK_EN`` is 0, and while the core domain is in reset, credit
  returns, acknowledgments and NACKs are ignored and not counted.

Sublinks
========

A flit leaves a sublink as four beats on four consecutive tx_clk cycles. Beat
k carries ``data[64k+63:64k]``, so the header beat (k = 0) comes first.
``slN_valid`` is high for exactly the four beats of each flit and stays high
across flits sent back to back.

* The beats of a flit are separated only by a reset that reaches the
  sublink. ``slN_valid`` then goes low at once, mid-flit if need be.
* Framing rule for the receiver: a low ``slN_valid`` discards any partial
  flit, and the next beat with ``slN_valid`` high is a header.
* Flits on one sublink leave in the order they were granted or replayed. The
  stripe spreads consecutive tags over the unmasked sublinks, so tags on one
  sublink are not consecutive. A flit can be overtaken by at most
  4 x (``FIFO_DEPTH`` + 1) - 1 later flits on the other sublinks, which is 31
  at the largest depth.
* A replayed flit is sent with the header, tag and CRC that it first had.
* A masked sublink sends the flits it already holds and then keeps
  ``slN_valid`` low.
* The receiver sees duplicates after a replay (a NACK that restarts a replay
  behind replay reads already issued sends those flits again) and drops them
  as old tags.

APB
===

The slave follows APB3. The setup phase has ``apb_sel`` high and
``apb_enable`` low. The access phase has both high and lasts until
``apb_ready`` is high, and ``apb_rdata`` and ``apb_slverr`` are valid in that
cycle only. The registers sit in the core domain, so each access crosses into
core_clk and back through a four-phase handshake and takes several pclk
cycles. An access takes 5 pclk cycles from its setup phase (3 wait states),
and back-to-back accesses take 6, because the slave starts the next access
only after it has seen the previous acknowledgment drop. The master must not
rely on either count.

* A write has taken effect in the core domain by the cycle in which it
  completes. A read returns a value sampled in the core domain during the
  access.
* An address outside the map completes with ``apb_slverr`` high and read
  data 0, and has no effect.
* A write to a read-only register is ignored without an error.
* A write to an event counter clears it (release 1.3, see below).
* Bits not listed below read as 0 and are ignored on write.

Register map
------------

========== ====================== ====== =========================================== =======
offset     name                   access bits                                        reset
========== ====================== ====== =========================================== =======
0x000      ``CTRL``               RW     [0] ``LINK_EN``                             0
0x004      ``SUBLINK_MASK``       RW     [3:0], bit N = 1 masks sublink N off        0
0x008      ``REPLAY_TIMEOUT``     RW     [15:0] core_clk cycles, 0 turns it off      0x0400
0x00C      ``STATUS``             RO     [8:0] outstanding flits, [9] replay         0
                                         running, [10] ``LINK_EN``
0x010      ``VC_MISMATCH_COUNT``  RC     [15:0]                                      0
0x014      ``ACK_IGNORED_COUNT``  RC     [15:0]                                      0
0x018      ``NACK_IGNORED_COUNT`` RC     [15:0]                                      0
0x01C      ``REPLAY_COUNT``       RC     [15:0]                                      0
0x020      ``TIMEOUT_COUNT``      RC     [15:0]                                      0
0x024      ``SUBLINK_FLITS[0]``   RC     [15:0] flits handed to sublink 0's FIFO     0
0x028      ``SUBLINK_FLITS[1]``   RC     [15:0] flits handed to sublink 1's FIFO     0
0x02C      ``SUBLINK_FLITS[2]``   RC     [15:0] flits handed to sublink 2's FIFO     0
0x030      ``SUBLINK_FLITS[3]``   RC     [15:0] flits handed to sublink 3's FIFO     0
0x040+4v   ``CREDIT[v]``          RW     write [9:0] loads the counter, read gives   0
                                         the current count (v = 0 to 7)
0x060+4v   ``WEIGHT[v]``          RW     [3:0] grants in a row for VC v, 0 acts as 1 1
========== ====================== ====== =========================================== =======

RC marks the five event counters of release 1.3 and the four sublink flit
counters of release 1.7, which are read and cleared by a write. Every
register is in the core domain and takes its reset value on a core reset. A
pclk reset leaves them all unchanged.

Event counters
--------------

Each counter counts one event per core_clk edge at most and saturates at
0xFFFF. Its events are given in *Kaimai-TXS specification*, section Event
counters.

============================ ========================================== ==========================================
access                       release 1.2                                release 1.3
============================ ========================================== ==========================================
read                         the current count                          unchanged
write of any value           ignored, no error                          clears this counter, no error
write during a core reset    ``apb_slverr``, no effect                  unchanged (``apb_slverr``, clears nothing)
core reset                   clears all five                            unchanged
============================ ========================================== ==========================================

In release 1.3 a write to a counter's offset clears that counter to 0 at the
core_clk edge at which the core side performs the write, which is the edge at
which a write to any other register takes effect. The written value is
ignored, and the other four counters are not changed. An event at the edge of
the clear is lost (section Where requests meet), as are events between a read
and the clear that follows it.

Start-up after a core reset:

#. The receive layer flushes its state and resets its expected tag.
#. Software writes ``CREDIT[v]``, ``WEIGHT[v]``, ``SUBLINK_MASK`` and
   ``REPLAY_TIMEOUT``.
#. Software sets ``CTRL.LINK_EN``. Grants start and returns are counted from
   then on.

Sublink flit counters
---------------------

Release 1.7 adds a counter for each sublink. ``SUBLINK_FLITS[N]`` counts the
flits that the stamp stage hands to sublink N's FIFO, fresh or replayed, one
at each core_clk edge that writes a flit for that sublink. It counts whether
or not the sublink is in a tx reset, so it gives what the scheduler sent to
the sublink, not what the receiver got. The counters saturate at 0xFFFF and
are cleared like the event counters, by a write of any value at the core_clk
edge at which the core side performs it. A clear wins over a flit at the same
edge.

============================ ========================================== ==========================================
access to 0x024 to 0x030     release 1.6                                release 1.7
============================ ========================================== ==========================================
read                         ``apb_slverr``, read data 0                the count of sublink N in [15:0], 0 above
write of any value           ``apb_slverr``, no effect                  clears that counter only, no error
access during a core reset   ``apb_slverr``, no effect                  ``apb_slverr``, clears nothing
core reset                   \-                                         clears all four
pclk reset                   \-                                         leaves them unchanged
============================ ========================================== ==========================================

Offsets 0x034 to 0x03C are still outside the map. Every other register,
offset, latency and port is as in release 1.6. The timing of the count and
its special cases are given in *Kaimai-TXS specification*, section Sublink
flit counters, and under Where requests meet below.

Resets at the ports
===================

No port accepts a transfer while the logic behind it is in reset. The lengths
and the internal latency of each reset are given in *Kaimai-TXS
specification*, section Resets.

=============== ================== ================== ================ ======================
reset alone     fabric             returns            sublinks         APB
=============== ================== ================== ================ ======================
``core_rst_n``  ``fab_ready`` low  ignored            FIFOs emptied,   accesses end with
                                                      each sublink     ``apb_slverr``
                                                      ends the flit
                                                      it is sending
``tx_rst_n``    unaffected         unaffected         ``slN_valid``    unaffected
                                                      low, flits in
                                                      flight dropped
``presetn``     unaffected         unaffected         unaffected       ``apb_ready`` low
                                                                       until the core side
                                                                       of the handshake is
                                                                       idle
=============== ================== ================== ================ ======================

A flit dropped by a tx reset is still in the replay buffer. It is sent again
after the receiver's NACK or the replay timeout.

Where requests meet
===================

One credit counter: load, return and grant in one cycle
   The three meet at the counter when the return was sampled one edge
   earlier, the APB load value has just been registered in the core domain
   and a grant of that VC is being registered. The counter takes ``clamp((load ? load_value : count) + inc - grant, 0,
   1023)``. The load replaces the old count, the return is added to the
   loaded value and the grant is still spent. For example a count of 5, a
   load of 20, a return of 3 and a grant give 22. The grant was decided on the
   old count, so a load of 0 together with a grant and no return leaves 0.

Acknowledgment and NACK in one cycle
   The acknowledgment is applied first and the NACK is checked against the
   window that it leaves. With tags 10 to 20 outstanding, an acknowledgment of
   15 and a NACK of 12 free tags 10 to 15 and count the NACK as ignored. An
   acknowledgment of 15 and a NACK of 17 free tags 10 to 15 and replay 17
   to 20.

NACK during a replay
   A NACK inside the window restarts the replay from its tag, whether that is
   ahead of the replay pointer or behind it. A NACK outside the window is
   counted as ignored and the replay goes on. A replay read issued in the
   cycle in which the NACK is registered still goes out, from the old
   pointer.

Acknowledgment during a replay
   The flits it covers are freed. If it passes the replay pointer, the pointer
   moves to the new oldest flit. If it frees all outstanding flits, the
   replay ends and grants resume. The replay read of the cycle in which the
   acknowledgment is registered still goes out, even when the acknowledgment
   frees that flit.

Mask change with flits queued for that sublink
   Queued flits have no sublink until they are granted, so they simply go to
   the other unmasked sublinks. Flits already granted or replayed to the newly
   masked sublink are written into its FIFO and sent. A sublink that is
   unmasked again joins the stripe when the stripe pointer next reaches it.
   With all four sublinks masked, flits wait in the queues.

Weight change during a run
   The new weight applies at the next grant. The run count is kept, so if it
   already reaches the new weight the pointer moves on after that grant.

APB access to a domain in reset
   The registers are all in the core domain, and the core side of the
   handshake is reset only by ``presetn``, so it keeps answering during a
   core reset. An access that reaches the core side while the core domain is
   in reset completes with ``apb_slverr`` high and read data 0, and has no
   effect. A write to an event counter or a sublink flit counter then clears
   nothing, and the counter is cleared by the reset itself. An access that
   reached it just before the reset completes normally, and a write it
   carried is then cleared by the reset. A tx reset does not affect APB. While ``presetn`` is low the slave
   is in reset and must not be accessed.

pclk reset in the middle of an access
   The access is abandoned and does not complete. A write that it carried is
   applied whole or not at all, depending on whether the core side had taken
   the request before the reset reached it. The core side performs a request
   one core_clk edge after it takes it, so a write taken at edge 3 of a pclk
   reset still takes effect at edge 4. A read has no effect. After the
   release ``apb_ready`` stays low until the slave has seen the core side
   idle, so the first access after the release completes normally and is not
   answered by the handshake of the abandoned one. An access whose setup
   phase falls in the first pclk cycle after the release gets extra wait
   states.

Fabric transfer and grant on one VC
   The queue has separate write and read ports, so a flit can move in while
   another flit of the same VC is read out. A flit that moves at edge E is
   written into the queue at edge E+1 and can be granted at edge E+2 at the
   earliest.

Counter clear and event in one cycle
   The clear wins. The counter is 0 after the edge, the event is lost, and
   the counter counts again from the next edge. This holds at saturation too.

Sublink flit counter clear and FIFO write in one cycle
   The clear wins here too. If the core side performs the write at the same
   edge at which a flit is written into that sublink's FIFO, the counter
   reads 0 after the edge, not 1, and the flit is not counted. The flit
   itself is sent as usual. The counter counts again from the next FIFO
   write, also after saturation.

Mask change and the sublink flit counters
   A masked sublink's counter stops once the stamp stage no longer hands it
   flits. Flits that were granted or replayed to it before the mask took
   effect are still written into its FIFO and counted. A sublink that is
   unmasked again counts from its first new flit.

Replay and the sublink flit counters
   A replayed flit is striped again, so it counts on the sublink that it is
   handed to, which need not be the sublink of its first copy. With no
   clear since the core reset and below saturation, the sum of the four
   counters is the number of fresh flits plus the replayed copies.

tx reset and the sublink flit counters
   The counters count while a sublink's FIFO is held in a tx reset. A flit
   in flight to that sublink is handed to the FIFO and counted, and the FIFO
   drops it. A flit already in the FIFO or gearbox was counted when it was
   written and is then cut. The
   count can therefore exceed the flits that the receiver saw by the flits
   that the reset dropped. Their copies come back by replay and count again.

NACK and timeout in one cycle
   The NACK wins. The replay starts from the NACK's tag, ``REPLAY_COUNT``
   counts one start and ``TIMEOUT_COUNT`` is unchanged. An acknowledgment
   that frees a flit in the cycle in which the timer would expire reloads the
   timer, and no timeout occurs.

Link disabled during traffic
   Clearing ``CTRL.LINK_EN`` stops new grants at once, and from then on
   returns are ignored and the timer holds. A replay that is running goes on
   to its end. Clearing ``LINK_EN`` is therefore meant for taking the link
   down before a core reset.
