Interface
=========

This is what the resolver shows at its ports and registers. The testbench and the reference model are written from it, and every number that they check is given here once.

The core clock ``clk`` runs at 12.0 ns and the register port clock ``cfg_clk`` at 40.0 ns, asynchronous to it. Every port is sampled or launched on the rising edge of its clock. A transfer on a valid/ready link takes place in a cycle in which both are high. Once valid is high it stays high, with its data unchanged, until the transfer.

Top-level ports
---------------

=================== ===== ======= ============================================================
port                dir   clock   function
=================== ===== ======= ============================================================
``clk``             in            core clock
``rst_n``           in            core reset, active low, asynchronous to ``clk``
``cfg_clk``         in            register port clock
``cfg_rst_n``       in            register port reset, active low, asynchronous to ``cfg_clk``
``prim_valid``      in    clk     link beat valid
``prim_sot``        in    clk     the beat is a tile header
``prim_data[63:0]`` in    clk     link beat
``prim_ready``      out   clk     the loader takes the beat
``res_valid``       out   clk     output beat valid
``res_first``       out   clk     first beat of a tile
``res_last``        out   clk     last beat of a tile
``res_tile[12:0]``  out   clk     tile position, ``tile_y`` in 12:6 and ``tile_x`` in 5:0
``res_data[47:0]``  out   clk     four resolved pixels
``res_ready``       in    clk     the compositor takes the beat
``pt_in[143:0]``    in    clk     frame-buffer write bus from the shading array
``pt_out[143:0]``   out   clk     the same bus, six cycles later
``cfg_req``         in    cfg_clk register access request
``cfg_we``          in    cfg_clk write when high, read when low
``cfg_addr[15:0]``  in    cfg_clk byte address
``cfg_wdata[31:0]`` in    cfg_clk write data
``cfg_ack``         out   cfg_clk access done, one cycle
``cfg_rdata[31:0]`` out   cfg_clk read data, valid with ``cfg_ack``
``scan_mode``       in            test mode, 0 in functional operation
``scan_en``         in            scan shift enable, 0 in functional operation
``scan_in[39:0]``   in            scan chain inputs
``scan_out[39:0]``  out           scan chain outputs, undefined in functional mode
=================== ===== ======= ============================================================

Partition ports
---------------

``hsr_part`` is instantiated four times as ``u_part0`` to ``u_part3`` from west to east. Every port other than ``pt_in`` and ``pt_out`` is registered inside the partition next to its pin.

=================== ===== ==================================================================
port                dir   function
=================== ===== ==================================================================
``clk``             in    core clock
``rst_n``           in    core reset from a top register, already synchronous to ``clk``
``scan_mode``       in    test mode
``scan_en``         in    scan shift enable
``scan_in[7:0]``    in    scan chain inputs
``scan_out[7:0]``   out   scan chain outputs
``part_index[1:0]`` in    position in the row, tied at the top (0 to 3)
``bc_valid``        in    broadcast primitive valid
``bc_start``        in    tile start strobe
``bc_end``          in    tile end strobe
``bc_data[191:0]``  in    primitive record, or the tile tag in bit 0 with ``bc_end``
``dr_pull``         in    release the next drain beat
``dr_valid``        out   drain beat valid
``dr_data[47:0]``   out   drain beat, four pixels
``pt_in[143:0]``    in    pass-through bus from the west
``pt_out[143:0]``   out   pass-through bus to the east, one cycle later
=================== ===== ==================================================================

At most one of ``bc_valid``, ``bc_start`` and ``bc_end`` is high in a cycle. ``bc_data`` carries no information with ``bc_start``.

Primitive link
--------------

A tile arrives as one header beat (``prim_sot`` high) followed by its records, three beats each, with record bit 63:0 in the first beat. The loader holds ``prim_ready`` low while no bank of the parameter store is free and while the core is in reset. In release 1.x ``prim_ready`` is also low for the cycle after each header's transfer.

In the 100 MHz grade ``prim_ready`` comes straight from a register. A header that finds no free bank is taken, up to two more beats are taken behind it, and ``prim_ready`` falls at the second rising edge after the header's transfer when ``prim_valid`` stays high. A streaming link sees ``prim_ready`` low for one cycle a tile (Specification, section 100 MHz grade).

Header beat:

============= ============================================
bits          field
============= ============================================
5:0           ``tile_x``, tile column (0 to 63)
12:6          ``tile_y``, tile row (0 to 95)
20:13         record count (0 to 255)
63:21         ignored
============= ============================================

Primitive record (192 bits). All fields are two's complement except the ID and the layer.

============= ================ ==========================================
bits          field            width
============= ================ ==========================================
10:0          edge 0 A         11
21:11         edge 0 B         11
44:22         edge 0 C         23
55:45         edge 1 A         11
66:56         edge 1 B         11
89:67         edge 1 C         23
100:90        edge 2 A         11
111:101       edge 2 B         11
134:112       edge 2 C         23
145:135       depth A          11
156:146       depth B          11
181:157       depth C          25
189:182       primitive ID     8, unsigned
191:190       overlay layer    2, unsigned
============= ================ ==========================================

Each plane is evaluated at pixel centres in half-pixel units, ``E(X, Y) = A (2X + 1) + B (2Y + 1) + C``, with (X, Y) the pixel's screen position. The tile holds X = 16 ``tile_x`` to 16 ``tile_x`` + 15 and Y = 8 ``tile_y`` to 8 ``tile_y`` + 7. A pixel is inside a primitive when its three edge values are zero or positive. The geometry block keeps every depth value on the screen within 25 bits. Edge values may exceed 25 bits on the screen, but the resolver saturates an edge C rebased to the tile origin to 23 bits, which keeps its sign over the whole tile because A and B move an edge by less than 2\ :sup:`16` inside a tile.

The rebased constants are ``C' = C + 32 tile_x A + 16 tile_y B``, saturated to 23 bits for an edge and taken modulo 2\ :sup:`25` for the depth. Within the tile, ``E(x, y) = A (2x + 1) + B (2y + 1) + C'`` with x from 0 to 15 and y from 0 to 7.

Among the primitives that cover a pixel, the winner has the higher layer, then the smaller depth (signed), then the lower ID.

Link errors
~~~~~~~~~~~

=========================================================== =============================================================================
case                                                        outcome
=========================================================== =============================================================================
more than 64 records announced                              the first 64 are stored and the first ``MAX_PRIMS`` of them resolved, the rest accepted and discarded, tile tagged, store overflow recorded when the header is taken, also if the tile is then cut
a header beat before the announced records are complete     the tile is closed with its complete records and tagged, link error recorded, the new tile starts from this header
beats with ``prim_sot`` low where a header is due           accepted and discarded up to the next header, one link error recorded at the first such beat, the next tile tagged
=========================================================== =============================================================================

In the 100 MHz grade a header, or a beat where a header is due, that finds no free bank waits in the loader, and its store overflow or link error is recorded once a bank is free.

Every header gives exactly one output tile, so output tiles match headers one for one.

Resolved output
---------------

Each tile is sent as 32 beats in raster order. Beat ``b`` carries tile row ``b / 4`` and columns ``4 (b mod 4)`` to ``4 (b mod 4) + 3``, the lowest column in bits 11:0. ``res_first`` is high on beat 0, ``res_last`` on beat 31, and ``res_tile`` carries the tile position on every beat.

A resolved pixel has 12 bits:

====== ========================================================
bits   field
====== ========================================================
7:0    ID of the winning primitive
9:8    its layer
10     covered
11     fault tag of the tile
====== ========================================================

An uncovered pixel is zero apart from its tag. While ``res_valid`` is low, ``res_first``, ``res_last``, ``res_tile`` and ``res_data`` carry no information. The tag is set on every pixel of a tile that overran, lost a primitive to a parity error, saw a link error or overflowed the store.

The compositor drops an unfinished tile when it sees ``res_first``. A tile is cut only by a core reset.

Tile period and throughput
--------------------------

A primitive takes ``PASSES = ceil(32 / LANES)`` cycles, four at the planned eight lanes. The tile period of a tile with N resolved primitives is ``8 + PASSES N`` cycles. While the link keeps the store filled and ``res_ready`` stays high, the last beats of consecutive tiles are exactly ``max(40, 8 + PASSES N)`` cycles apart, with N counted in the later tile. Short tiles take the 40 cycles because a tile's ``bc_end`` waits until the previous tile has been pulled from all four drain buffers. A tile's 32 beats leave in 32 consecutive cycles. At eight lanes a tile of 50 primitives therefore takes 208 cycles and the 1024 x 768 frame of 6,144 tiles about 15.3 ms.

A tile is capped at 208 cycles. At most ``MAX_PRIMS = (208 - 8) / PASSES`` primitives (50 at eight lanes) are resolved. Of a tile with more, the first ``MAX_PRIMS`` are resolved, the tile is tagged and the overrun is recorded. The time that a tile waits for its bank to be loaded, or for the drain buffers to empty, is not part of its period.

A primitive with a parity error is dropped when the parity check is enabled. It still takes its slot in the tile period, and the tile is tagged.

Pass-through
------------

``pt_out`` equals ``pt_in`` delayed by exactly six ``clk`` cycles. The bus has no reset and keeps moving while the core is in reset.

Register port
-------------

An access starts in a cycle in which ``cfg_req`` is high and the port is idle. The requester holds ``cfg_we``, ``cfg_addr`` and ``cfg_wdata`` until ``cfg_ack``, which is high for exactly one cycle. ``cfg_rdata`` is valid in that cycle and holds until the next read. A high ``cfg_req`` in the cycle after ``cfg_ack`` is a new access. An access to ID is answered on the register port side. Any other access crosses to the core, where the request and the acknowledge pass through two-flop synchronizers in both directions and return to zero before the port is idle again. While neither domain is in reset, every access is acknowledged within 16 ``cfg_clk`` cycles of the first cycle in which ``cfg_req`` is high.

Registers are 32 bits at word-aligned byte addresses. An unmapped or unaligned address reads as zero and ignores writes, and bits that the table does not list read as zero. Writes to read-only registers are ignored. Every address but ID crosses to the core, so an unmapped access too waits while the core is in reset.

========== ================ ====== ==================================================================
address    name             access function
========== ================ ====== ==================================================================
0x0000     ID               RO     31:16 block code 0x4853, 15:8 ``PASSES``, 7:0 ``LANES``
0x0004     CTRL             RW     0 parity check enable (reset 1), 1 parity error injection, 2 LOCK (reset 0), release 2.2
0x0008     FAULT            W1C    0 overrun, 1 parity error, 2 link error, 3 store overflow
0x000C     TILES            RO     tiles ended by the sequencer, wraps at 2\ :sup:`32`
0x0010     OVERRUNS         RO     tiles that overran
0x0014     PARITY_ERRORS    RO     primitives dropped for a parity error
0x0018     LAST_TAGGED      RO     31 valid, 12:0 position of the last tagged tile (``tile_y`` 12:6, ``tile_x`` 5:0)
0x001C     SIG_TILE         RW     31 enable, 12:0 position of the tile to sign, as in LAST_TAGGED (reset 0), release 1.1
0x0020     SIGNATURE        RO     CRC-32 of the last complete output of the selected tile, release 1.1
0x0024     SIG_COUNT        RO     signatures stored since the core reset, wraps at 2\ :sup:`32`, release 1.1
========== ================ ====== ==================================================================

In release 1.0 the addresses 0x001C to 0x0024 are unmapped. Release 1.1 adds the tile signature there. CTRL bit 2 is added in release 2.2, the ECO'd grade top ``hsr_top_100mhz_eco2``. In earlier releases it reads as zero and ignores writes.

A core access takes effect at the third rising ``clk`` edge after the rising ``cfg_clk`` edge at which the port takes ``cfg_req``. A write changes its register at that edge, and a read returns the register's value from just before it.

Writing 1 to CTRL bit 1 flips one parity bit of the next primitive that the sequencer reads, so that it fails its check. For a write that lands while a tile is being resolved, which later primitive takes the injection is free. The bit reads as 1 until that primitive has been read, and then clears itself. Writing 0 to it leaves a pending injection in place. With the parity check disabled, the injection is used up without a drop, a fault bit or a count. Only ID is on the register port side. Every other register is in the core domain and is cleared by a core reset.

Writing 1 to CTRL bit 2 sets LOCK. While LOCK is set, a write to CTRL leaves bit 0 unchanged. Writing 0 to bit 2 leaves LOCK set, and only a core reset clears it, which also enables the parity check again. LOCK is in the core domain, so the register port reset leaves it set. The lock applies from the next access, so the write that sets LOCK also writes bit 0. CTRL = 0x5 enables the check and locks it, and CTRL = 0x4 locks it disabled. Bit 1 works as before while LOCK is set. With the check locked on, an injection still tests the parity path, and with the check locked off it is used up without a drop, a fault bit or a count. LOCK does not change FAULT, the counters, the tile path or ID.

Tile signature
~~~~~~~~~~~~~~

A safety monitor outside the block selects one tile position in SIG_TILE, computes the output that it expects for that tile, and compares it with SIGNATURE whenever SIG_COUNT has stepped.

The signature is a CRC-32 with polynomial 0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final inversion, the parameters of CRC-32/MPEG-2 (0x0376E6E7 over the ASCII bytes ``123456789``). The 1,536 bits of a tile enter as its 32 output beats, one beat per output transfer, beat 0 first and bit 47 of each beat first. For each bit ``d`` the register takes ``crc = (crc << 1) ^ (crc[31] ^ d ? 0x04C11DB7 : 0)``, kept to 32 bits. A tile whose 32 beats are all zero (no primitive, no tag) has the signature 0xB0EF002E, and a tagged tile with no primitive, whose beats are all 0x800800800800, has 0x2AEB74BF.

A tile is signed when SIG_TILE bit 31 is set and ``res_tile`` equals SIG_TILE[12:0] at its ``res_first`` transfer. At the ``res_last`` transfer of a signed tile, SIGNATURE takes the tile's CRC and SIG_COUNT steps by one, both in that cycle. A write to SIG_TILE ends a signature in progress without storing it, so SIGNATURE only ever holds a tile at the position that SIG_TILE held from the tile's first beat to its last. A tile whose output is cut by a core reset is not signed. The three registers are in the core domain and a core reset clears them.

Where requests meet
~~~~~~~~~~~~~~~~~~~

============================================================================================================ ================================================================================
case                                                                                                         outcome
============================================================================================================ ================================================================================
a fault recorded in the cycle of a write that clears its bit                                                 the bit stays set
a counter read in the cycle of its increment                                                                 the read returns the value before the increment
a write to CTRL bit 1 while an injection is pending                                                          one injection
loader writes and sequencer reads of the store                                                               never the same bank, so never the same address
drain of a tile and the end of the next tile                                                                 the sequencer holds the next ``bc_end`` until every drain buffer is empty
the four partitions' drain buffers                                                                           always pulled in order ``u_part0`` to ``u_part3``
a SIG_TILE write in the cycle of a ``res_first`` transfer                                                    the tile that starts is not signed, and the new value applies from the next tile
a SIG_TILE write after a signed tile's ``res_first`` transfer, up to and including its ``res_last`` transfer the signature is dropped, and SIGNATURE and SIG_COUNT keep their values
a read of SIGNATURE or SIG_COUNT in the cycle of the ``res_last`` transfer that stores                       the read returns the value before the store
a core reset in the middle of a signed tile                                                                  no signature is stored, and all three registers read zero after it
a write to CTRL with bits 2 and 0 set while LOCK is clear                                                    bit 0 takes the written value and LOCK holds it from the next access
a write to CTRL while LOCK is set                                                                            bit 0 and LOCK keep their values, and bit 1 starts an injection as before
a write that sets LOCK while an injection is pending                                                         one injection, used with the check enable that the write leaves
a core reset while LOCK is set                                                                               LOCK clears and CTRL reads 0x1
a register port reset while LOCK is set                                                                      CTRL keeps its value, LOCK included
============================================================================================================ ================================================================================

The rows on LOCK hold for release 2.2 (``hsr_top_100mhz_eco2``). Earlier releases have no LOCK.

Resets
------

Each reset is asserted and released in step with its own clock through a two-flop synchronizer, so no flop of its domain changes between clock edges. Until the first reset has reached a domain, the outputs of that domain carry no information. ``scan_mode`` holds every reset that a flop generates inactive. Leaving scan mode requires a reset of both domains before functional operation.

=============== ================================ ===========================================================================
reset           minimum length                   what it does alone
=============== ================================ ===========================================================================
``rst_n``       4 ``clk`` cycles                 Clears the core domain. Tiles in flight and the register file are lost, and a tile on the output may be cut. ``prim_ready`` is low from the fourth rising ``clk`` edge after ``rst_n`` falls, the edge at which the reset reaches the loader, and ``res_valid`` from the fifth, until the reset has been released. After it, the loader discards link beats up to the next header. Such beats are beats where a header is due, so they record one link error and tag the next tile. An access to a core register is not acknowledged during the reset, and an access that it interrupts is carried out once after it. An access that the core carried out before the reset is acknowledged only where the port took the acknowledge before the reset reached the core. Otherwise the port asks again, so a write acknowledged after the reset is in effect after it and a read returns the value after it. The pass-through bus keeps moving.
``cfg_rst_n``   6 ``cfg_clk`` cycles             Clears the register port side of the bridge, and the bridge's handshake in the core domain through a synchronizer of its own. An access in progress is abandoned without ``cfg_ack``, but one that the core has already carried out can still be acknowledged, with correct read data, up to the second rising ``cfg_clk`` edge after ``cfg_rst_n`` falls. A write that had already crossed to the core may still take effect. The core domain runs on.
=============== ================================ ===========================================================================

The core reset passes through the synchronizer and two register stages that carry it to both levels, so it reaches the core flops at the fourth rising ``clk`` edge after ``rst_n`` falls and leaves them at the fourth edge after it rises. ``res_valid`` and ``cfg_ack`` take the reset as data and ``prim_ready`` is cleared with the loader's flops, so each changes only at a clock edge. The register port reset reaches its flops at the second rising ``cfg_clk`` edge. The register port reset reaches the bridge's handshake in the core domain at the second rising ``clk`` edge, so no acknowledge of an abandoned access outlasts it. Both clocks must run during a reset. A reset is released when its pin rises. The requester may offer the first transfer in the next cycle and holds it as usual, and the port takes it once the synchronizer has released the reset inside. The core leaves reset in the same ``clk`` cycle at both levels, so a link beat offered in the first cycle after the release is taken.
