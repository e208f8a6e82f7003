--- a/doc/spec.rst
+++ b/doc/spec.rst
@@ -394,6 +394,55 @@
 synchronizer has no reset, so after a read-domain reset with RUN still 1 the
 copy is taken in the first cycle out of reset.
 
+Saturation count
+----------------
+
+The output stage counts, for each frame, the output samples that saturate.
+Sample y[i] of a group that the frame took is counted when its rounded value
+(diff[i] + 4) >>> 3 lies outside [-128, 127], so that sat_8 replaced it by 127
+or -128. A sample whose rounded value is exactly 127 or -128 is not counted.
+Groups outside a frame pass with both estimates 0, so y[i] = s[i] and they
+never saturate. This holds for the groups of the drain, for those that pass
+after an ABORT and for a disabled side.
+
+The count SAT is 16 bits wide and unsigned. A frame holds at most 40,960
+samples, so SAT never wraps. At edge 7 of a group, the edge at which the group
+loads into the output register, SAT adds the number of its saturated samples
+(0 to 4). SAT clears at the extraction edge of a frame's first group (edge 2,
+the edge at which ACTIVE rises), together with the frame slip counts, and on
+a read-domain reset, which takes precedence. Between frames SAT holds the
+count of the last frame, or 0 after a read-domain reset. Before the first
+frame after power-up or a read-domain reset, that count is 0.
+
+When ABORT is first seen in cycle k, the group in the input register in
+cycle k is the last that the frame takes. Its samples are added at edge k+6,
+and SAT then holds until the next frame starts.
+
+The snapshot bank loads SAT together with all the other snapshot words, at
+one edge, and the fabric reads it as SAT_COUNT. A bank that loads at or
+before the extraction edge of a frame's first group holds the previous
+frame's count, with that frame's slip counts, because both clear at that edge
+and the bank takes the values from before it. A bank that loads at edges 3 to
+7 of the first group reads 0, and one that loads at edge 8 or later counts
+every group of the frame that loaded into the output register before the
+bank's edge.
+
+===================================  =============================================================
+event                                SAT
+===================================  =============================================================
+frame start                          clears at edge 2 of the frame's first group
+ABORT seen in cycle k                counts the groups up to the one in the input register in
+                                     cycle k, the last at edge k+6, then holds until the next
+                                     frame starts
+read-domain reset alone              clears; a completed snapshot keeps its SAT_COUNT, because the
+                                     bank has no reset, and an open request ends as invalid
+fabric reset alone                   unchanged, and the frame in progress keeps counting; SAT_COUNT
+                                     reads 0 until a new snapshot completes, because SNAP_VALID
+                                     is 0
+snapshot at edge 2 of a frame's      the previous frame's count, as for the slip counts
+first group, or earlier
+===================================  =============================================================
+
 Clock gating
 ------------
 
@@ -478,3 +527,49 @@
 with the review findings H1 to H5 of the first two (:doc:`design_review`).
 Together they reduced the netlist from 45,828 to 45,466 cells, and the
 outline was kept.
+
+Release 1.1
+-----------
+
+Release 1.1 adds the saturation count as a functional ECO on the routed
+database of release 1.0, because the chip's floorplan already holds the
+block. Ports, pins, outline, macros, power grid and every placed cell of 1.0
+stay where they are. The RTL and the scripts of 1.0 stay as released, so that
+make rebuilds its database byte for byte. The RTL, model, case and testbench
+changes are patches in ``eco/`` that make applies to a copy, and the ECO is a
+scripted stage on the rebuilt database (``doc/integration.rst``, Release 1.1).
+
+The patch is found by synthesizing the patched copy with the script and
+settings of 1.0 and comparing its registers and nets with the routed netlist
+of 1.0. Synthesis maps the whole design anew, so structure alone can't tell
+the change: a register counts as changed when its next state differs on
+random values of every register, port and SRAM output, or when its cone reads
+a new register. Only the cones of the changed registers come into the
+database, and each stops at a net that the routed netlist already has.
+
+==========================================  =========  ==============================
+part of the patch                           cells      note
+==========================================  =========  ==============================
+flops of SAT and of its snapshot word       32         scan flops, joined to chains
+SAT: clear, 0 to 4 increment, adder         78         its 16 inverters also feed the
+                                                       snapshot word
+read data HRDATA[15:0]                      361        the new word enters the read
+                                                       multiplexer, which synthesis
+                                                       builds anew for these bits
+old read-data cells left without a load     231        removed
+==========================================  =========  ==============================
+
+The targets of the ECO follow from that patch. Timing repair may add buffers
+and resize the ECO's own cells, for which a tenth more cells is allowed. No
+cell of 1.0 moves. The nets to route again are those of the new cells, those
+that lost a load to the removed cells, and the clock, scan enable and chain
+nets of the new flops, about 1,300 in all.
+
+===================  ========  ====================================================
+figure               bound     reason
+===================  ========  ====================================================
+cells_added          520       471 cells of the patch and a tenth for repair
+cells_removed        260       231 dead cells of the old read-data cone and a tenth
+cells_moved          0         every cell of 1.0 is locked
+nets_rerouted        1,450     about 1,300 nets of the patch and a tenth
+===================  ========  ====================================================
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -74,6 +74,7 @@
 0x1C0    LO_OFFSET     RO      as 0x140
 0x1C4    LO_FREQ       RO      as 0x144
 0x1C8    LO_STATE      RO      as 0x148 with [17] LO_STALE
+0x1D0    SAT_COUNT     RO      snapshot: [15:0] output samples saturated this frame (unsigned)
 =======  ============  ======  ===========================================================
 
 Reset role table: ROLE0 = upper 2, lower 1, capture 0; ROLE1 = upper 0,
@@ -216,6 +217,14 @@
 stays 0. Apart from these waits, when a request is sent is free, and it then
 completes as any request does.
 
+SAT_COUNT counts the output samples of the current frame, or of the last one
+between frames, whose rounded value was outside [-128, 127] and was replaced
+by 127 or -128. The count clears when a frame starts and on a read-domain
+reset, so a snapshot gives 0 before the first frame. A snapshot loaded at the
+edge that starts a frame, or earlier, gives the previous frame's count, as
+the net slips do (see the specification, Saturation count, for the exact
+edges).
+
 Events
 ------
 
@@ -289,6 +298,8 @@
 ===================================  =================================================================
 read-domain reset alone              The frame in progress ends: taps, loops, role index and complete
                                      flags clear, the configuration copy is dropped and ACTIVE falls.
+                                     The internal saturation count clears to 0, and SAT_COUNT
+                                     keeps a completed snapshot's value until the next snapshot.
                                      Stream inputs are ignored and smp_out_valid is 0 from the
                                      assertion until two clk_rd edges after release. The fabric sees
                                      RD_RESET = 1, ends an open snapshot request as invalid, and
@@ -296,7 +307,8 @@
                                      the configuration again once it is out of reset.
 fabric reset alone                   Registers return to their reset values and RUN is 0; the read
                                      domain ends its current frame on the copy it holds, then
-                                     stops. The synchronized ACTIVE resets to 1, so writes that
+                                     stops, and keeps its saturation count, which a new snapshot
+                                     reads. The synchronized ACTIVE resets to 1, so writes that
                                      need ACTIVE = 0 are refused until the real value has crossed
                                      (about three HCLK cycles).
 AHB while HRESETn is low             HREADYOUT is 1 and no transfer is taken.
@@ -354,6 +366,9 @@
 read reset during a snapshot handshake       request ends with SNAP_INVALID
 SNAP at once after a fabric reset, read      request waits, then SNAP_VALID with the state
 reset dropped across the fabric's release    after the read reset (see Snapshot)
+snapshot loaded as a frame starts            SAT_COUNT and net slips of the previous frame
+SAT_COUNT of an aborted frame                the saturated samples of the groups that the frame
+                                             took, up to the cycle in which ABORT was seen
 sector sync during a frame's tail            ignored, SYNC_MISSED set
 set read right after its capture             allowed: the next frame starts only after the
                                              capture completed
