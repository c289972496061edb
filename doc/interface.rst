Partition cost engine interface
===============================

The partition cost engine (``pce``) costs the deferred chroma of AV1 sub-8x8
luma partitions. It receives luma sub-block candidates and the chroma source,
costs every chroma candidate of each deferred area, decides the partition at
every node of the tree and reports the decisions as verdict words. This
document specifies what you see at the ports and in the registers, fully
enough to build a testbench from it. The reference model in ``model/``
implements the same rules.

All functional ports except the configuration ring are sampled and driven on
the rising edge of ``clk``. Every input is registered at the boundary and
every output comes straight from a flip-flop. A transfer takes place in a
cycle in which both ``valid`` and ``ready`` are high. Once ``verdict_valid``
or ``pred_req_valid`` is high, it stays high with its data unchanged until
the transfer or a core reset.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk``
     - in
     - 1
     -
     - Core clock, 1.45 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - Core reset, active low
   * - ``ring_clk``
     - in
     - 1
     -
     - Configuration ring clock, 125 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - Ring reset, active low
   * - ``luma_valid``, ``luma_data``, ``luma_ready``
     - in, in, out
     - 1, 256, 1
     - ``clk``
     - Luma beats
   * - ``pred_req_valid``, ``pred_req_data``, ``pred_req_ready``
     - out, out, in
     - 1, 192, 1
     - ``clk``
     - Chroma prediction requests for inter areas
   * - ``pred_rsp_valid``, ``pred_rsp_data``, ``pred_rsp_ready``
     - in, in, out
     - 1, 320, 1
     - ``clk``
     - Chroma prediction returns
   * - ``src_tvalid``, ``src_tdata``, ``src_tlast``, ``src_tready``
     - in, in, in, out
     - 1, 128, 1, 1
     - ``clk``
     - Chroma source, AXI4-Stream
   * - ``verdict_valid``, ``verdict_data``, ``verdict_ready``
     - out, out, in
     - 1, 64, 1
     - ``clk``
     - Verdict words
   * - ``ring_in``, ``ring_out``
     - in, out
     - 8, 8
     - ``ring_clk``
     - Configuration ring
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     -
     - Scan shift enable and test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17, 17
     -
     - Scan chains; chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

Each reset must be held low for at least four ``ring_clk`` periods (32 ns).
``scan_out`` reads 0 in the RTL, since chains are stitched in the layout. In
the layout each ``scan_out`` carries the last flip-flop of its chain, so in
functional operation its value has no meaning and must be ignored.

Each reset is synchronized in its own domain and registered once more before
it fans out. A domain is therefore *in reset* from the third rising edge of
its clock after its reset pin falls, up to and including the cycle before
the third rising edge after the pin rises. ``test_mode`` replaces the two
synchronizer stages by a direct path, so in test mode the domain follows its
pin one edge later.

Geometry
--------

A superblock is 64x64 luma samples and 32x32 chroma samples per plane (4:2:0,
10 bits). Luma positions inside a superblock are counted in 4x4 luma units
(0 to 15 in each direction). Chroma positions are counted in 4x4 chroma
blocks (0 to 7 in each direction). The chroma block at (bx, by) covers the
luma 8x8 at units (2*bx, 2*by).

An *area* is the luma region whose chroma is coded once, with its last
sub-block. There are five area shapes:

.. list-table::
   :header-rows: 1

   * - Code
     - Shape
     - Area size (luma)
     - Sub-blocks
     - Node and partition
     - Chroma block
   * - 0
     - SPLIT
     - 8x8
     - four 4x4, raster order
     - 8x8 node, PARTITION_SPLIT
     - 4x4
   * - 1
     - HORZ
     - 8x8
     - two 8x4, top first
     - 8x8 node, PARTITION_HORZ
     - 4x4
   * - 2
     - VERT
     - 8x8
     - two 4x8, left first
     - 8x8 node, PARTITION_VERT
     - 4x4
   * - 3
     - HORZ_4 pair
     - 16x8
     - two 16x4, top first
     - 16x16 node, PARTITION_HORZ_4
     - 8x4 (two 4x4 halves, left and right)
   * - 4
     - VERT_4 pair
     - 8x16
     - two 4x16, left first
     - 16x16 node, PARTITION_VERT_4
     - 4x8 (two 4x4 halves, top and bottom)

A 16x16 node's HORZ_4 alternative consists of two HORZ_4 pair areas (upper at
luma unit row offset 0, lower at offset 2) and its VERT_4 alternative of two
VERT_4 pair areas (column offsets 0 and 2). A sub-block consists of 4x4 luma
units: one for a 4x4, two for an 8x4 or 4x8, four for a 16x4 or 4x16, in
raster order inside the sub-block.

The chroma block of an area at luma unit (ax, ay) starts at chroma block
(ax/2, ay/2). The second half of an 8x4 block is at (ax/2 + 1, ay/2), and the
second half of a 4x8 block at (ax/2, ay/2 + 1).

Luma beats
----------

The luma stage walks each superblock's partition tree depth first. A beat is
one of three kinds, selected by ``luma_data[255:254]``. Kind 3 is accepted and
ignored.

Fields common to every kind:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 255:254
     - ``kind``
     - 0 unit, 1 cost, 2 end
   * - 253
     - ``sb_start``
     - First beat of a superblock
   * - 252
     - ``frame_start``
     - First beat of a frame; set only together with ``sb_start``
   * - 251
     - ``sb_col0``
     - The superblock is in the frame's first column; read on the
       ``sb_start`` beat

Bits 250:241 of every beat are ignored.

Unit beat (kind 0), one 4x4 luma unit of a deferred sub-block:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 159:0
     - ``recon``
     - Reconstructed luma, sample (x, y) at ``[10*(4*y+x) +: 10]``
   * - 175:160
     - ``distortion``
     - Sub-block luma distortion, unsigned
   * - 187:176
     - ``rate``
     - Sub-block luma rate in 1/16 bit, unsigned
   * - 191:188
     - ``y_mode``
     - Luma mode: 0 to 12 intra (AV1 ``DC_PRED`` to ``PAETH_PRED``), 13 to 15
       inter
   * - 223:192
     - ``motion``
     - Sub-block motion, opaque to the engine
   * - 227:224
     - ``area_x``
     - Area's left edge in luma units
   * - 231:228
     - ``area_y``
     - Area's top edge in luma units
   * - 234:232
     - ``shape``
     - Area shape, 0 to 4
   * - 236:235
     - ``sub``
     - Sub-block index inside the area
   * - 238:237
     - ``unit``
     - Unit index inside the sub-block
   * - 239
     - ``last_unit``
     - Last unit of the sub-block
   * - 240
     - ``last_sub``
     - The sub-block is the area's last

``distortion``, ``rate``, ``y_mode`` and ``motion`` are read from the beat
that has ``last_unit`` set. The beats of an area arrive consecutively in
sub-block and unit order, and no other beat comes between them.

Cost beat (kind 1), a complete non-deferred alternative at a node:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 23:0
     - ``cost``
     - Cost of the alternative
   * - 25:24
     - ``level``
     - 0 for 8x8, 1 for 16x16, 2 for 32x32, 3 for 64x64
   * - 28:26
     - ``node_x``
     - Node's left edge in 8x8 units inside the superblock
   * - 31:29
     - ``node_y``
     - Node's top edge in 8x8 units
   * - 35:32
     - ``partition``
     - AV1 partition type, 0 to 9, never 3 (``PARTITION_SPLIT``)

End beat (kind 2) closes a node. It carries ``level``, ``node_x`` and
``node_y`` in the cost beat's positions.

Walk rules. Every 16x16, 32x32 and 64x64 node of a superblock is visited,
depth first in Z order, and closed by its end beat. A 16x16 node either has
all four 8x8 children, each closed by an end beat, or none. Inside a node,
cost beats, areas and complete child nodes come in any order, and the end
beat comes last. SPLIT, HORZ and VERT areas lie inside their 8x8 node, and
HORZ_4 and VERT_4 pair areas lie in their 16x16 node outside any 8x8 child.
The engine does not check these rules.

Costs
-----

Rates are weighted by the lambda of the area's rate bank (see `Configuration
ring`_): ``w(r) = (lambda * r) >> 8``. An area's luma cost is the sum over its
sub-blocks of ``distortion + w(rate)``.

Chroma source, neighbours and predictions
   The chroma source of the area's superblock provides the block samples and
   the neighbours. For a chroma block of size w x h at chroma sample (x0, y0)
   of the superblock, the above row is available when y0 > 0, and the left
   column when x0 > 0 or when the superblock is not in the first column (it
   then comes from column 31 of the previous superblock). Samples above a
   superblock are never available. The above-right and below-left extensions
   are never available. ``AboveRow``, ``LeftCol`` and the corner are then
   built as in the AV1 Bitstream and Decoding Process Specification, section
   7.11.2 (intra prediction process), with bit depth 10. With ``s`` for the
   plane's source samples and k = 0 to w+h-1:

   * ``AboveRow[k]`` is ``s[y0-1][x0 + min(k, w-1)]`` when the above row is
     available, else ``s[y0][x0-1]`` when the left column is, else 511.
   * ``LeftCol[k]`` is ``s[y0 + min(k, h-1)][x0-1]`` when the left column is
     available, else ``s[y0-1][x0]`` when the above row is, else 513.
   * The corner ``AboveRow[-1] = LeftCol[-1]`` is ``s[y0-1][x0-1]`` when both
     are available, ``s[y0-1][x0]`` when only the above row is,
     ``s[y0][x0-1]`` when only the left column is, and 512 otherwise.

   The 13 intra chroma modes (``DC_PRED`` 0 to ``PAETH_PRED`` 12) predict the
   whole w x h block as that section specifies, with angle delta 0 and the
   intra edge filter and upsampling disabled.

   For reference, these are the rules that result, with ``A`` for
   ``AboveRow``, ``L`` for ``LeftCol``, ``A[-1] = L[-1]`` for the corner,
   row i and column j of the block, and ``R(x, n) = (x + 2^(n-1)) >> n``:

   .. list-table::
      :header-rows: 1

      * - Mode
        - Prediction
      * - ``DC_PRED`` (0)
        - both available: ``(sum A[0..w-1] + sum L[0..h-1] + (w+h)/2) / (w+h)``;
          above only: ``(sum A[0..w-1] + w/2) >> log2(w)``; left only: the same
          over L and h; neither: 512
      * - ``V_PRED`` (1), ``H_PRED`` (2)
        - ``A[j]``, ``L[i]``
      * - angle below 90 (``D45_PRED`` 3 at 45 degrees with dx = 64,
          ``D67_PRED`` 8 at 67 degrees with dx = 27)
        - ``idx = (i+1)*dx``, ``base = (idx >> 6) + j``,
          ``shift = (idx >> 1) & 31``; if ``base < w+h-1``:
          ``R(A[base]*(32-shift) + A[base+1]*shift, 5)``, else ``A[w+h-1]``
      * - angle between 90 and 180 (``D113_PRED`` 5: dx = 27, dy = 151;
          ``D135_PRED`` 4: dx = dy = 64; ``D157_PRED`` 6: dx = 151, dy = 27)
        - ``idx = (j << 6) - (i+1)*dx``, ``base = idx >> 6`` (arithmetic);
          if ``base >= -1``: ``shift = (idx >> 1) & 31`` and
          ``R(A[base]*(32-shift) + A[base+1]*shift, 5)``; otherwise
          ``idx = (i << 6) - (j+1)*dy``, ``base = idx >> 6``,
          ``shift = (idx >> 1) & 31`` and
          ``R(L[base]*(32-shift) + L[base+1]*shift, 5)``
      * - angle above 180 (``D203_PRED`` 7, dy = 27)
        - ``idx = (j+1)*dy``, ``base = (idx >> 6) + i``,
          ``shift = (idx >> 1) & 31``,
          ``R(L[base]*(32-shift) + L[base+1]*shift, 5)``
      * - ``SMOOTH_PRED`` (9)
        - ``R(wy[i]*A[j] + (256-wy[i])*L[h-1] + wx[j]*L[i] + (256-wx[j])*A[w-1], 9)``
      * - ``SMOOTH_V_PRED`` (10)
        - ``R(wy[i]*A[j] + (256-wy[i])*L[h-1], 8)``
      * - ``SMOOTH_H_PRED`` (11)
        - ``R(wx[j]*L[i] + (256-wx[j])*A[w-1], 8)``
      * - ``PAETH_PRED`` (12)
        - ``p = A[j] + L[i] - A[-1]``; ``L[i]`` if ``|p-L[i]|`` is at most
          both ``|p-A[j]|`` and ``|p-A[-1]|``, else ``A[j]`` if
          ``|p-A[j]| <= |p-A[-1]|``, else ``A[-1]``

   The smooth weights are 255, 149, 85, 64 for a side of 4 and 255, 197,
   146, 105, 73, 50, 37, 32 for a side of 8 (``wx`` by width, ``wy`` by
   height). Where the two disagree, the AV1 specification governs.

   The CfL prediction follows section 7.11.5 of the same specification for
   4:2:0: ``L`` is twice the sum of each 2x2 of reconstructed luma,
   ``avg = (sum of L + n/2) >> log2(n)`` over the n = w*h positions,
   ``AC = L - avg``, and the prediction is
   ``Clip1(dc + Round2Signed(alpha * AC, 6))``, where ``dc`` is the block's
   ``DC_PRED`` value and alpha is -16 to -1 or 1 to 16.

SATD
   A 4x4 residual ``r = source - prediction`` is transformed as ``H r H^T``
   with ``H = [[1,1,1,1],[1,-1,1,-1],[1,1,-1,-1],[1,-1,-1,1]]``, and its
   SATD is ``(sum of |coefficients| + 1) >> 1``. An 8x4 or 4x8 block's SATD
   is the sum of its two 4x4 halves'.

Intra area decision
   An area is inter when its last sub-block's ``y_mode`` is 13 or more, and
   intra otherwise. ``y`` is the last sub-block's ``y_mode``. The rate rows
   are those of the area's rate bank.

   * ``S_m`` is the SATD of mode m summed over both planes, and ``S_p(a)``
     the SATD of plane p with CfL alpha a. ``S_p(0)`` is plane p's SATD with
     ``DC_PRED``.
   * ``C_m = S_m + w(R_uv[y][m])`` for m = 0 to 12.
   * Signs are ZERO = 0, NEG = 1, POS = 2. For plane U with own sign
     ``sU`` (NEG or POS) and V's sign ``sV``, the context is
     ``(sU - 1) * 3 + sV``. For plane V it is ``(sV - 1) * 3 + sU``.
   * ``M_p(s, o) = min over a = 1..16 of S_p(+-a) + w(R_alpha[ctx][a - 1])``,
     where the sign of alpha is s and ctx comes from (s, o). The smallest a
     wins a tie.
   * For the joint sign j = 0 to 7, ``sU = (j + 1) / 3`` and
     ``sV = (j + 1) % 3``.
     ``J_j = w(R_sign[j]) + P_U + P_V``, where ``P_U`` is ``S_U(0)`` when
     ``sU`` is ZERO and ``M_U(sU, sV)`` otherwise, and likewise ``P_V``. The
     smallest j wins a tie.
   * ``C_13 = min over j of J_j + w(R_uv[y][13])``.
   * The chroma mode is the m in 0 to 13 with the smallest ``C_m``, the
     smallest m on a tie. The chroma cost is that ``C_m``.

Inter area decision
   The chroma cost is the SATD of ``source - returned prediction`` summed over
   both planes and every 4x4 block of the area. The chroma mode is 15.

The area cost is the luma cost plus the chroma cost. It always fits in 24
bits.

Partition decision
   A node's candidates are its cost beats, and its deferred alternatives: at
   an 8x8 node the SPLIT, HORZ and VERT areas (partitions 3, 1 and 2); at a
   16x16 node, SPLIT (3) when all four children have ended, with the sum of
   their best costs, and HORZ_4 (8) and VERT_4 (9) when both of their areas
   have arrived, with the sum of the two area costs; at 32x32 and 64x64,
   SPLIT (3) with the sum of the four children's best costs. Sums saturate
   at ``2^24 - 1``. The winner is the candidate with the smallest cost, and
   the smallest partition number on a tie. A node with no candidate has
   winner 15 and cost ``2^24 - 1``.

Prediction requests and returns
-------------------------------

After the last beat of an inter area the engine sends one request. Requests
leave in area order, and returns arrive in request order, one beat per
chroma 4x4 block of the area (one or two).

.. list-table:: ``pred_req_data``
   :header-rows: 1

   * - Bits
     - Field
   * - 3:0
     - ``area_x``
   * - 7:4
     - ``area_y``
   * - 10:8
     - ``shape``
   * - 17:11
     - Area tag
   * - 19:18
     - 0
   * - 31:20
     - Superblock index since reset, modulo 4096
   * - 63:32, 95:64, 127:96, 159:128
     - Motion of sub-blocks 0 to 3, zero for a sub-block that the shape
       lacks
   * - 191:160
     - 0

``pred_rsp_data[159:0]`` holds the U block and ``[319:160]`` the V block,
sample (x, y) at ``[10*(4*y+x) +: 10]`` of each half. For a two-block area
the first beat is the block at the area's chroma origin.

Chroma source stream
--------------------

Each superblock's chroma arrives as 256 beats. Beat b carries chroma block
``b >> 2`` in raster order of the 8x8 block grid (``bx = (b >> 2) % 8``,
``by = (b >> 2) / 8``). Within a block, ``b & 3`` selects U rows 0 and 1,
U rows 2 and 3, V rows 0 and 1, V rows 2 and 3. ``src_tdata[79:0]`` holds the
eight samples, sample (x, y) of the pair at ``[10*(4*y+x) +: 10]``; bits
127:80 are ignored. ``src_tlast`` is set on beat 255 and ends the
superblock. Superblocks arrive in the same order as on the luma port.

Verdicts
--------

Each area produces one area verdict, and each node one node verdict.

.. list-table:: Area verdict
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 0
   * - 61:55
     - Area tag
   * - 54
     - Inter
   * - 53:50
     - Chroma mode: 0 to 12 intra, 13 CfL, 15 inter
   * - 49:47
     - CfL joint sign j (0 unless CfL)
   * - 46:43
     - CfL U magnitude minus 1 (0 unless CfL with ``sU`` not ZERO)
   * - 42:39
     - CfL V magnitude minus 1 (0 unless CfL with ``sV`` not ZERO)
   * - 38:24
     - 0
   * - 23:0
     - Area cost

.. list-table:: Node verdict
   :header-rows: 1

   * - Bits
     - Field
   * - 63:62
     - 1
   * - 61:60
     - Level
   * - 59:57
     - ``node_x``
   * - 56:54
     - ``node_y``
   * - 53:50
     - Winning partition, 15 for none
   * - 49:24
     - 0
   * - 23:0
     - Best cost, saturated

The area tag is the area's number, modulo 128, counting every area whose
first beat was accepted since the core reset ended. Node verdicts leave in
walk order, which is the order of the end beats. Area verdicts leave in the
order in which their evaluations finish. This is walk order among intra
areas and among inter areas, but an inter area's verdict can come before or
after those of the intra areas around it. A node's verdict always comes after
the verdicts of all its areas and of its children's areas. A losing
alternative's area verdicts stand as sent and are voided by the node verdict.
Kind values 2 and 3 are never sent.

Configuration ring
------------------

The ring is a chain of byte-wide nodes on ``ring_clk``. This engine's node
passes each byte from ``ring_in`` to ``ring_out`` exactly 16 ``ring_clk``
cycles later, changed only as described below. Idle bytes are 0x00. A packet
is 11 bytes:

.. list-table::
   :header-rows: 1

   * - Byte
     - Bits
     - Field
   * - 0
     - 7
     - Start, always 1 (a packet starts at a byte with bit 7 set outside a
       packet)
   * - 0
     - 6
     - Served
   * - 0
     - 5
     - Refused
   * - 0
     - 4:0
     - Hop count
   * - 1
     - 3:0
     - Command: 1 write register, 2 write table row, 3 read register, any
       other code refused
   * - 1
     - 4
     - Table bank, for command 2
   * - 2
     - 7:0
     - Register number, or table row for command 2
   * - 3 to 10
     -
     - Data, 64 bits, least significant byte first

A packet with served and refused clear and hop count 0 is addressed to this
node, which executes it and sends it on with served set, or with refused set
if it was not executed. A served read carries the register's value in the
data bytes, and every other command, refused ones included, passes with its
data bytes unchanged. A packet with a nonzero hop count, served or refused
leaves with its hop count decremented if nonzero and is otherwise unchanged.

A command is in flight from its last byte entering the node until its
request to the core and the core's acknowledge are both low again. The
acknowledge must reach the node's synchronizer within one ``ring_clk`` period
(8 ns) of the request rising, or the node marks the command refused, and the
core still applies it later, once ``clk`` runs. Served and refused therefore
keep their meaning only if ``clk`` runs at 760 MHz or faster (a period of
1.32 ns at most) while a command is in flight. The request and the
acknowledge each cross a path bounded to 0.689 ns, and the core takes four
to five ``clk`` periods to synchronize, capture and acknowledge the command,
depending on where the request falls against the ``clk`` edges. With five
periods, the period must be at most (8 - 2 * 0.689) / 5 = 1.32 ns.

Register bits outside the listed fields are ignored on a write and read as
0.

.. list-table:: Registers
   :header-rows: 1

   * - Number
     - Name
     - Access
     - Bits
   * - 0x00
     - ``CONTROL``
     - read, write
     - 0 enable, 1 swap armed (write 1 to arm, 0 leaves it)
   * - 0x01
     - ``LAMBDA0``
     - read, write
     - 15:0 lambda of rate bank 0
   * - 0x02
     - ``LAMBDA1``
     - read, write
     - 15:0 lambda of rate bank 1
   * - 0x03
     - ``TABLE_VALID``
     - read, write 1 to set
     - 0 bank 0 loaded, 1 bank 1 loaded
   * - 0x04
     - ``STATUS``
     - read (a write is refused)
     - 0 active bank, 1 bank 0 in use, 2 bank 1 in use, 3 accepting,
       11:8 number of cost lanes (``LANES``)

A rate bank is in use when it is the active bank while the engine is enabled,
or when an area tagged with it has not yet produced its result. An area stops
using its bank when its result enters the verdict queue, where its word may
still wait. Table writes, lambda writes and ``TABLE_VALID`` writes to a bank
in use are refused. A command is also refused when the core is in reset or the
previous command has not finished. With both clocks at the frequencies in the
port table, a command always finishes before the last byte of the next packet
reaches the node, so you can send packets back to back and none is refused
because of the one before it. Commands for other registers are refused.

The engine is *accepting* when ``CONTROL.enable`` is set and the active
bank's table is valid. ``luma_ready`` and ``src_tready`` stay low until then.
Clearing ``enable`` stops both streams at their next superblock boundary:
the intake takes no further ``sb_start`` beat, and the source port takes no
first beat of a further superblock. Nothing is dropped.

At a beat with ``frame_start``, if the swap is armed and the other bank's
table is valid, the active bank swaps and the arming clears. If the other
bank's table is not valid, the active bank stays and the arming remains for
the next ``frame_start``. Each area takes the active bank at its first beat
and keeps it.

.. list-table:: Rate table layout (each bank 256 rows of eight 8-bit entries, entry e at bits ``[8*e +: 8]``)
   :header-rows: 1

   * - Rows
     - Contents
   * - 0 to 25
     - ``R_uv[y][m]``: row ``2*y + m/8``, entry ``m % 8``, for y = 0 to 12
       and m = 0 to 13
   * - 32 to 43
     - ``R_alpha[c][a]``: row ``32 + 2*c + a/8``, entry ``a % 8``, for
       context c = 0 to 5 and magnitude index a = 0 to 15
   * - 48
     - ``R_sign[j]``, entry j
   * - others
     - unused

Shared resources
----------------

Pending slots
   Each sub-block takes one of 256 slots from its first beat until its area's
   verdict. When no slot is free, ``luma_ready`` is low. Allocation order is
   not visible.

Area tags and node store rows
   At most 128 areas are open between their first beat and the node decision
   that consumes them. When that many are open, ``luma_ready`` is low.

Source banks
   Superblock k is stored in bank ``k % 2``. Its first source beat is taken
   only after superblock k - 2 has been released: its luma walk has ended,
   all its areas have produced their verdicts, and its right chroma column
   has been copied to the edge register. The source may therefore run up to
   two superblocks ahead of the luma. An area's evaluation waits until its
   superblock's source is complete.

Rate banks and lambda
   See `Configuration ring`_. A write never changes the rates or lambda of an
   area that has started.

Comparator events
   Cost, end and area events enter a queue of 16 in walk order. When it is
   full, ``luma_ready`` is low. An end event leaves the queue only when every
   area of its node has produced its result, so while an inter area waits for
   its prediction the walk goes on only until 16 later events are queued.
   Area results do not pass through this queue, so the waiting end event
   cannot block them.

Evaluation jobs
   An area's evaluation is queued from its first beat until it can start.
   Areas wait there while their superblock's source is incomplete, and
   ``luma_ready`` is low when the queue is full. To keep the walk moving,
   send each superblock's source ahead of its luma.

Verdict queue
   Area and node verdicts are queued separately, 16 deep each, and an area
   verdict goes first when both are waiting. The port register and one
   entry behind it hold words already chosen, so up to two words chosen
   before a stall leave first. The evaluations stop issuing while the area
   queue could overflow.

Predictions
   The engine holds at most eight inter areas, each from its last luma beat
   until the last return beat of its prediction. While it holds eight,
   ``luma_ready`` is low for every beat.

Resets
------

Core reset alone (``rst_n``)
   Clears every core register. Pending slots, open areas, node records, queued
   events and verdicts are dropped. ``CONTROL`` returns to 0, both lambdas to
   0 and both table valid flags clear, so the ring must reload the tables;
   the active bank returns to 0. SRAM contents are not cleared.
   ``luma_ready``, ``pred_rsp_ready`` and ``src_tready`` are low, and
   ``pred_req_valid`` and ``verdict_valid`` are low, in every cycle in which
   the core is in reset. Integration resets the luma stage, the source sender
   and the predictor with the same reset, so after it no prediction is
   outstanding and both streams restart at a superblock boundary. As a guard,
   once accepting, the intake takes and drops luma beats until a beat with
   ``sb_start``, and counts superblocks and area tags from 0 again. The
   first superblock after the reset must lie in the frame's first column,
   because the left neighbours of any other superblock come from the edge
   register, which the reset leaves undefined.

Ring reset alone (``ring_rst_n``)
   Clears the ring node. ``ring_out`` is 0x00 in every cycle in which the
   node is in reset and for 16 cycles after, and then carries the bytes that
   arrived after the reset, 16 cycles later. Bytes that arrive while the node
   is in reset, and a packet inside the node, are lost. The core keeps its
   configuration and tables.

Crossing
   A command crosses from the ring to the core by a four-phase request and
   acknowledge with the command held stable. It is applied whole or not at
   all. If the core is in reset, or enters reset before acknowledging, the
   command is refused. If the ring resets during a command, the core either
   has applied it or does not apply it. The ring sees the acknowledge through
   its synchronizer, so a command can also come back refused when the core
   applied it up to about 30 ``clk`` cycles before its reset began. The reset
   undoes a register write applied then. A table row write leaves its data in
   the SRAM, but the reset clears ``TABLE_VALID``, and the tables must be
   loaded again before the bank is marked valid.

Scan and test
-------------

With ``test_mode`` high the reset synchronizers are bypassed, so that
``rst_n`` and ``ring_rst_n`` act directly. While ``scan_en`` is high every
flip-flop shifts, every clock gate is open and every SRAM chip enable is low.
Chains 0 to 15 hold the flip-flops on ``clk`` and chain 16 those on
``ring_clk``. The chains are stitched in the layout, and their order is
given by the layout's scan report.

Performance
-----------

With ``LANES`` cost lanes, an intra area's verdict leaves within
``16 + 128 / LANES`` cycles (32 at eight lanes) of the handshake of its last
luma beat, when no other evaluation is queued or in progress, ``verdict_ready``
is high, the superblock's source was complete at least 16 cycles before the
area's first beat and the walk visits its 16x16 nodes in order. This holds for
the first area of a node as well, because the engine reads each 16x16 node's
source before the node's first beat and costs each chroma block's intra modes
once, while the lanes are otherwise idle or at the latest from the first beat
of the first area that covers the block.
The present design misses this bound for a HORZ_4 or VERT_4 pair area whose
chroma block was not costed before the area's first beat, at four lanes and
at eight (the plan, Latency and throughput); the miss is an open item, not a
relaxed bound.

With the lanes saturated, one 4x4 chroma evaluation (64 CfL candidates, and
the intra candidates shared between the areas that cover its block) takes at
most ``96 / LANES`` cycles on average over a full 16x16 node. On sparse
nodes, where each 16x16 node holds one intra 8x8 area and no other area
shares its chroma block, the present design takes 29 cycles an evaluation
at four lanes and 17 at eight, against 24 and 12 (the plan, Latency and
throughput); this miss is an open item as well.
