diff --git a/doc/integration.rst b/doc/integration.rst
index f21775e..26b9318 100644
--- a/doc/integration.rst
+++ b/doc/integration.rst
@@ -184,6 +184,11 @@ clocks, the interface description, Access timing around resets), before its
 first core-register access, and then sees no ERROR from that reset. The register map is in the interface description,
 Registers.
 
+A driver can read REVISION at 0x020 at any time, also in a core reset, to learn
+the release. It reads 0x00000104 on release 1.4, and 0 on releases 1.0 to 1.3,
+where that offset is unmapped; on those a driver uses release 1.3's end bound,
+which is the longest.
+
 Test
 ----
 
diff --git a/doc/interface.rst b/doc/interface.rst
index 7eee393..b74d458 100644
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -71,6 +71,7 @@ offset   name      kind  reset       fields
 0x014    BEATS     RO    0x00000000  beat count since the core reset, wrapping
 0x018    DROPS     WC    0x00000000  dropped beats, saturating at 2^32 - 1
 0x01C    LATE      WC    0x00000000  late tails, saturating at 2^32 - 1
+0x020    REVISION  RO    0x00000104  [15:8] major; [7:0] minor; held in the fabric domain
 =======  ========  ====  ==========  ===================================================
 
 CTRL.adapt_shift takes 7 to 15. A write of 0 to 6 stores 7, and reads give
@@ -79,7 +80,20 @@ ACC_P1 = p1 * 1024, ACC_P2 = p2 * 1024). A read of COEF returns the
 coefficients in effect, that is the top bits of the accumulators, which
 adaptation changes. The result of window n is committed in the cycle after
 the input register holds beat n + 127, so a read of COEF between beats
-n + 127 and n + 128 can already show it. All registers except ID are core registers.
+n + 127 and n + 128 can already show it. All registers except ID and REVISION
+are core registers, and offsets from 0x024 up are unmapped.
+
+REVISION gives the release of the block: major 1 and minor 4 (0x00000104) for
+release 1.4. Like ID it is a constant of the fabric domain, so a read answers
+at once, also while the core is in reset. Releases 1.0 to 1.3 have no
+REVISION: 0x020 is unmapped there and reads 0, which is no valid revision, as
+every release from 1.4 on has a major number of at least 1. A driver that
+reads 0 at 0x020 runs on release 1.3 or earlier, and tells those apart by
+behaviour only: DROPS and LATE clear on a write from release 1.2 on, and the
+end bound of the window after a core reset (Access timing around resets) is
+7 core_clk cycles plus 2 fab_clk cycles before release 1.3. A driver that
+does not know the release waits for release 1.3's bound, which holds for
+every release.
 
 Reads of core registers come from shadows in the fabric domain, which the
 core refreshes continuously over the handshake. BEATS, DROPS, LATE and COEF
@@ -112,7 +126,7 @@ hreadyout low, then hresp high with hreadyout high.
 ======================================  =====================================================
 transfer                                response
 ======================================  =====================================================
-read of ID, or any unmapped address     OKAY with no wait state (unmapped reads give 0)
+read of ID, REVISION or unmapped        OKAY with no wait state (unmapped reads give 0)
 write of ID, RO registers or unmapped   OKAY with no wait state, no effect
 read of a core register                 OKAY once the shadows are valid; wait states before
 write of CTRL, COEF, STEP, DROPS, LATE  wait states until the core acknowledges, then OKAY
diff --git a/doc/plan.rst b/doc/plan.rst
index 550065f..8bf90b8 100644
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -284,6 +284,19 @@ clears included, so the testbench reads it after each write. The testbench reads
 and hands it to the model. The crossing's delay varies by a cycle with the
 clocks' phase, but the result is fixed once APPLIED is known.
 
+Identification
+--------------
+
+Two constants in the AHB-Lite slave identify the block: ID (0x4D4C5344) and,
+from release 1.4 on, REVISION, whose major and minor fields give the release
+(0x00000104 for 1.4). Both are held in the fabric domain and answer at once,
+so a driver can read them while the core is in reset. Releases 1.0 to 1.3
+have no REVISION, and their 0x020 is an unmapped offset that reads 0. A
+major number of 0 is therefore never a release; a driver that reads it knows
+that the block is release 1.3 or earlier and must assume the longest wait
+after a core reset, that of release 1.3, and clears of DROPS and LATE that may
+not act. The register map is in the interface description, Registers.
+
 Clocks
 ------
 
@@ -731,6 +744,13 @@ tree load in every group would add skew and power to the built tree; a flop
 taken into use is connected to the nearest clock leaf in the same metal
 change. Spare cells are named ``spare_gNN_`` and stand outside the scan chains.
 
+Release 1.4's REVISION register is the first change made from them. It
+takes 11 cells of the two groups nearest the AHB slave's hrdata flops (an OR4,
+two NOR2, two AND2 and a NAND2 of one group, an OR4, two AND2 of the other,
+and an OR2 of each at the D pins of the two bits that read 1). A cell taken
+into use leaves its group's tie net, keeps its place and name, and counts as
+a functional cell from then on.
+
 A change in metal reaches a spare over a new wire. 1.2's clears needed a
 repeater every 80 um, so that is the reach without a repeater, and the groups
 are spread so that every cell has one within it. In the tile, a 3 by 4 grid
diff --git a/model/mlsd_model.sv b/model/mlsd_model.sv
index c7a913d..93ec68d 100644
--- a/model/mlsd_model.sv
+++ b/model/mlsd_model.sv
@@ -20,8 +20,10 @@ package mlsd_model_pkg;
   localparam int REG_BEATS = 'h014;
   localparam int REG_DROPS = 'h018;
   localparam int REG_LATE = 'h01C;
+  localparam int REG_REVISION = 'h020;
 
   localparam logic [31:0] ID_VALUE = 32'h4D4C5344;
+  localparam logic [31:0] REVISION_VALUE = 32'h00000104;
   localparam logic [31:0] CTRL_RESET = 32'h00000070;
   localparam logic [31:0] COEF_RESET = 32'h00000000;
   localparam logic [31:0] STEP_RESET = 32'h00100010;
@@ -517,6 +519,7 @@ package mlsd_model_pkg;
       value = '0;
       case (address)
         REG_ID: value = ID_VALUE;
+        REG_REVISION: value = REVISION_VALUE;
         REG_CTRL: begin
           value[0] = en;
           value[7:4] = shift;
diff --git a/rtl/mlsd_ahb_slave.sv b/rtl/mlsd_ahb_slave.sv
index 3527b3d..936b305 100644
--- a/rtl/mlsd_ahb_slave.sv
+++ b/rtl/mlsd_ahb_slave.sv
@@ -22,6 +22,8 @@ module mlsd_ahb_slave (
 );
 
   localparam logic [31:0] Identifier = 32'h4d4c_5344;
+  // REVISION: [15:8] major, [7:0] minor of the release
+  localparam logic [31:0] Revision = 32'h0000_0104;
 
   typedef enum logic [2:0] {
     Idle,
@@ -41,6 +43,8 @@ module mlsd_ahb_slave (
   logic         transfer;
   logic         misaligned;
   logic         mapped;
+  logic         revision;
+  logic         revision_read;
   logic         core_register;
   logic         writable;
   logic [2:0]   address_index;
@@ -79,10 +83,15 @@ module mlsd_ahb_slave (
   assign transfer = hsel & hready & htrans[1] & hreadyout;
   assign misaligned = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
   assign mapped = haddr[11:5] == 7'd0;
+  assign revision = haddr[11:2] == 10'h008;
   assign address_index = haddr[4:2];
   assign core_register = mapped & (address_index != 3'd0);
   assign writable = core_register & (address_index != 3'd4) & (address_index != 3'd5);
 
+  // a REVISION read is ORed into the read data, as no other read loads in a cycle that starts
+  // a transfer
+  assign revision_read = transfer & ~misaligned & ~hwrite & revision;
+
   // register view of the shadows
   function automatic logic [31:0] register_view(input logic [2:0] index, input logic [164:0] fields);
     case (index)
@@ -162,7 +171,7 @@ module mlsd_ahb_slave (
       state <= state_next;
       hreadyout <= (state_next == Idle) | (state_next == ErrorSecond);
       hresp <= (state_next == ErrorFirst) | (state_next == ErrorSecond);
-      hrdata <= load_read ? read_value : 32'd0;
+      hrdata <= (load_read ? read_value : 32'd0) | (revision_read ? Revision : 32'd0);
       if (state_next != WriteWait) begin
         write_request <= 1'b0;
       end else if (!write_request && !acknowledge_sync) begin
diff --git a/signoff/mlsd_revision.toml b/signoff/mlsd_revision.toml
new file mode 100644
index 0000000..0ff79d4
--- /dev/null
+++ b/signoff/mlsd_revision.toml
@@ -0,0 +1,120 @@
+include = "signoff/mlsd.limits.toml"
+design = "designs/mlsd.json"
+patience = 4
+
+# the REVISION register, made in metal alone from spare cells of release 1.3's changed top; the
+# tile is release 1.3's spared tile, with the power of its recorded sign-off run
+[power]
+macro_mw.mlsd_tile = 13.6997
+
+[files]
+synth = "build/mlsd/synth.v"
+def = "build/mlsd/final.def"
+gds = "build/mlsd/final.gds"
+
+# the start is release 1.3's changed routed top; every cell, fill included, keeps its place
+[frozen]
+start = "build/release/final.def"
+keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers"]
+
+# the gate-level change takes 11 spare cells into use and adds none. It touches 29 nets: 11 new
+# ones, 14 tapped nets, the D nets of two hrdata bits and two tie nets. The bound leaves 16 for
+# neighbours that the detailed router moves to clear its own violations around the new wires
+[[goal]]
+figure = "cells_added"
+max = 0
+
+[[goal]]
+figure = "cells_removed"
+max = 0
+
+[[goal]]
+figure = "cells_resized"
+max = 0
+
+[[goal]]
+figure = "cells_moved"
+max = 0
+
+[[goal]]
+figure = "nets_rerouted"
+max = 45
+
+[[fault]]
+patch = "tests/faults/clear_decode.patch"
+fails = "bench"
+
+# the old hold length, caught by the reset-pulse run outside the sign-off bench
+[[fault]]
+patch = "tests/faults/reset_hold.patch"
+command = "make bench-resets"
+says = "FAIL reset_pulses write CTRL"
+
+# REVISION decoded at 0x024 instead of 0x020
+[[fault]]
+patch = "tests/faults/revision_decode.patch"
+fails = "bench"
+
+[[mode]]
+name = "func"
+sdc = ["sdc/mlsd.func.sdc"]
+
+[[mode]]
+name = "shift"
+sdc = ["sdc/mlsd.shift.sdc"]
+
+[[macro]]
+name = "mlsd_tile"
+lef = "build/mlsd_tile/views/mlsd_tile.lef"
+report = "build/signoff/mlsd_tile_spares/report.json"
+gds = "build/mlsd_tile/final.gds"
+lib = { slow = "build/mlsd_tile/views/mlsd_tile_SS.lib", typical = "build/mlsd_tile/views/mlsd_tile_TT.lib", fast = "build/mlsd_tile/views/mlsd_tile_FF.lib" }
+
+# scan ports carry no function in func mode; a token budget keeps their paths timed
+[[timing.port]]
+name = "scan_*"
+modes = ["func"]
+input_ns = [0.0, 0.1]
+output_ns = [0.0, 0.1]
+
+[[inserted]]
+hold = { scan_en = 0, test_mode = 0 }
+ports = ["scan_in*", "scan_out*"]
+stage = "layout"
+reason = "scan flops are swapped in after the floorplan and stitched after placement"
+
+# core reset: released through the cleared pair, and two ordinary flops follow
+[[crossing]]
+scheme = "reset"
+from = ["core_rst_n"]
+to = ["u_reset_synchronizer.first_n", "u_reset_synchronizer.second_n", "u_reset_synchronizer.delayed_n"]
+modes = ["func"]
+reason = "core_rst_n is asynchronous; it clears the first pair at once and is released through it, and the scan bypass of that pair reaches the third flop"
+
+# handshake levels and the core-up flag
+[[crossing]]
+scheme = "synchroniser"
+from = ["u_ahb_slave.snapshot_acknowledge", "u_ahb_slave.write_request", "u_core_registers.snapshot_request", "u_core_registers.write_acknowledge", "u_core_registers.up_delay[11]"]
+reason = "request and acknowledge levels of the write and snapshot handshakes, and the core-up flag, each through a two-flop synchronizer"
+
+# held words of the two handshakes
+[[crossing]]
+scheme = "qualified"
+from = ["u_ahb_slave.write_data", "u_ahb_slave.write_address"]
+to = ["u_core_registers.captured_data", "u_core_registers.captured_address"]
+reason = "held in the fabric while the write request is high, and captured once the synchronized request is seen"
+
+[[crossing]]
+scheme = "qualified"
+from = ["u_core_registers.snapshot"]
+to = ["u_ahb_slave.shadow"]
+reason = "held in the core while the snapshot request is high, and copied once the synchronized request is seen"
+
+# AHB-Lite inputs that the slave has no use for
+[[allow]]
+what = "unread_input"
+names = ["hburst", "hprot", "hwdata", "htrans[0]"]
+reason = "bursts are taken as single transfers, so SEQ and NONSEQ are alike and only htrans[1] is read; protection is not used; write data bits outside the register fields are ignored"
+
+# the unused spare cells (spare_*) have every input tied low and no output read; the structure
+# check flags none of them, so no [[allow]] names them. The 11 that the change took are functional
diff --git a/signoff/mlsd_revision_bumps124.toml b/signoff/mlsd_revision_bumps124.toml
new file mode 100644
index 0000000..6735408
--- /dev/null
+++ b/signoff/mlsd_revision_bumps124.toml
@@ -0,0 +1,400 @@
+# generated by python3 flow/bump_sources.py --pitch 124.416 --def build/mlsd/final.def --include signoff/mlsd_revision.toml --output 'signoff/mlsd_revision_bumps{pitch}.toml'
+include = "signoff/mlsd_revision.toml"
+
+# 16 um pads in a checkerboard, 124.416 um apart on each rail, centred on the die and moved +0.492 um in x onto the straps
+# 15 of 15 VDD and 15 of 15 VSS bumps lie on a strap of their own net
+[power]
+sources.VDD = [
+    ["M9", 59.580, 1.071],
+    ["M9", 59.580, 4.794],
+    ["M9", 59.580, 8.518],
+    ["M9", 59.580, 12.242],
+    ["M9", 59.580, 15.965],
+    ["M9", 53.580, 1.071],
+    ["M9", 53.580, 4.794],
+    ["M9", 53.580, 8.518],
+    ["M9", 53.580, 12.242],
+    ["M9", 53.580, 15.965],
+    ["M9", 47.580, 1.071],
+    ["M9", 47.580, 4.794],
+    ["M9", 47.580, 8.518],
+    ["M9", 47.580, 12.242],
+    ["M9", 47.580, 15.965],
+    ["M9", 59.580, 124.381],
+    ["M9", 59.580, 128.381],
+    ["M9", 59.580, 132.381],
+    ["M9", 59.580, 136.381],
+    ["M9", 59.580, 140.381],
+    ["M9", 53.580, 124.381],
+    ["M9", 53.580, 128.381],
+    ["M9", 53.580, 132.381],
+    ["M9", 53.580, 136.381],
+    ["M9", 53.580, 140.381],
+    ["M9", 47.580, 124.381],
+    ["M9", 47.580, 128.381],
+    ["M9", 47.580, 132.381],
+    ["M9", 47.580, 136.381],
+    ["M9", 47.580, 140.381],
+    ["M9", 59.580, 248.797],
+    ["M9", 59.580, 252.797],
+    ["M9", 59.580, 256.797],
+    ["M9", 59.580, 260.797],
+    ["M9", 59.580, 264.797],
+    ["M9", 53.580, 248.797],
+    ["M9", 53.580, 252.797],
+    ["M9", 53.580, 256.797],
+    ["M9", 53.580, 260.797],
+    ["M9", 53.580, 264.797],
+    ["M9", 47.580, 248.797],
+    ["M9", 47.580, 252.797],
+    ["M9", 47.580, 256.797],
+    ["M9", 47.580, 260.797],
+    ["M9", 47.580, 264.797],
+    ["M9", 179.580, 1.071],
+    ["M9", 179.580, 4.794],
+    ["M9", 179.580, 8.518],
+    ["M9", 179.580, 12.242],
+    ["M9", 179.580, 15.965],
+    ["M9", 173.580, 1.071],
+    ["M9", 173.580, 4.794],
+    ["M9", 173.580, 8.518],
+    ["M9", 173.580, 12.242],
+    ["M9", 173.580, 15.965],
+    ["M9", 179.580, 124.381],
+    ["M9", 179.580, 128.381],
+    ["M9", 179.580, 132.381],
+    ["M9", 179.580, 136.381],
+    ["M9", 179.580, 140.381],
+    ["M9", 173.580, 124.381],
+    ["M9", 173.580, 128.381],
+    ["M9", 173.580, 132.381],
+    ["M9", 173.580, 136.381],
+    ["M9", 173.580, 140.381],
+    ["M9", 179.580, 248.797],
+    ["M9", 179.580, 252.797],
+    ["M9", 179.580, 256.797],
+    ["M9", 179.580, 260.797],
+    ["M9", 179.580, 264.797],
+    ["M9", 173.580, 248.797],
+    ["M9", 173.580, 252.797],
+    ["M9", 173.580, 256.797],
+    ["M9", 173.580, 260.797],
+    ["M9", 173.580, 264.797],
+    ["M9", 305.580, 1.071],
+    ["M9", 305.580, 4.794],
+    ["M9", 305.580, 8.518],
+    ["M9", 305.580, 12.242],
+    ["M9", 305.580, 15.965],
+    ["M9", 299.580, 1.071],
+    ["M9", 299.580, 4.794],
+    ["M9", 299.580, 8.518],
+    ["M9", 299.580, 12.242],
+    ["M9", 299.580, 15.965],
+    ["M9", 293.580, 1.071],
+    ["M9", 293.580, 4.794],
+    ["M9", 293.580, 8.518],
+    ["M9", 293.580, 12.242],
+    ["M9", 293.580, 15.965],
+    ["M9", 305.580, 124.381],
+    ["M9", 305.580, 128.381],
+    ["M9", 305.580, 132.381],
+    ["M9", 305.580, 136.381],
+    ["M9", 305.580, 140.381],
+    ["M9", 299.580, 124.381],
+    ["M9", 299.580, 128.381],
+    ["M9", 299.580, 132.381],
+    ["M9", 299.580, 136.381],
+    ["M9", 299.580, 140.381],
+    ["M9", 293.580, 124.381],
+    ["M9", 293.580, 128.381],
+    ["M9", 293.580, 132.381],
+    ["M9", 293.580, 136.381],
+    ["M9", 293.580, 140.381],
+    ["M9", 305.580, 248.797],
+    ["M9", 305.580, 252.797],
+    ["M9", 305.580, 256.797],
+    ["M9", 305.580, 260.797],
+    ["M9", 305.580, 264.797],
+    ["M9", 299.580, 248.797],
+    ["M9", 299.580, 252.797],
+    ["M9", 299.580, 256.797],
+    ["M9", 299.580, 260.797],
+    ["M9", 299.580, 264.797],
+    ["M9", 293.580, 248.797],
+    ["M9", 293.580, 252.797],
+    ["M9", 293.580, 256.797],
+    ["M9", 293.580, 260.797],
+    ["M9", 293.580, 264.797],
+    ["M9", 431.580, 1.071],
+    ["M9", 431.580, 4.794],
+    ["M9", 431.580, 8.518],
+    ["M9", 431.580, 12.242],
+    ["M9", 431.580, 15.965],
+    ["M9", 425.580, 1.071],
+    ["M9", 425.580, 4.794],
+    ["M9", 425.580, 8.518],
+    ["M9", 425.580, 12.242],
+    ["M9", 425.580, 15.965],
+    ["M9", 419.580, 1.071],
+    ["M9", 419.580, 4.794],
+    ["M9", 419.580, 8.518],
+    ["M9", 419.580, 12.242],
+    ["M9", 419.580, 15.965],
+    ["M9", 431.580, 124.381],
+    ["M9", 431.580, 128.381],
+    ["M9", 431.580, 132.381],
+    ["M9", 431.580, 136.381],
+    ["M9", 431.580, 140.381],
+    ["M9", 425.580, 124.381],
+    ["M9", 425.580, 128.381],
+    ["M9", 425.580, 132.381],
+    ["M9", 425.580, 136.381],
+    ["M9", 425.580, 140.381],
+    ["M9", 419.580, 124.381],
+    ["M9", 419.580, 128.381],
+    ["M9", 419.580, 132.381],
+    ["M9", 419.580, 136.381],
+    ["M9", 419.580, 140.381],
+    ["M9", 431.580, 248.797],
+    ["M9", 431.580, 252.797],
+    ["M9", 431.580, 256.797],
+    ["M9", 431.580, 260.797],
+    ["M9", 431.580, 264.797],
+    ["M9", 425.580, 248.797],
+    ["M9", 425.580, 252.797],
+    ["M9", 425.580, 256.797],
+    ["M9", 425.580, 260.797],
+    ["M9", 425.580, 264.797],
+    ["M9", 419.580, 248.797],
+    ["M9", 419.580, 252.797],
+    ["M9", 419.580, 256.797],
+    ["M9", 419.580, 260.797],
+    ["M9", 419.580, 264.797],
+    ["M9", 557.580, 1.071],
+    ["M9", 557.580, 4.794],
+    ["M9", 557.580, 8.518],
+    ["M9", 557.580, 12.242],
+    ["M9", 557.580, 15.965],
+    ["M9", 551.580, 1.071],
+    ["M9", 551.580, 4.794],
+    ["M9", 551.580, 8.518],
+    ["M9", 551.580, 12.242],
+    ["M9", 551.580, 15.965],
+    ["M9", 545.580, 1.071],
+    ["M9", 545.580, 4.794],
+    ["M9", 545.580, 8.518],
+    ["M9", 545.580, 12.242],
+    ["M9", 545.580, 15.965],
+    ["M9", 557.580, 124.381],
+    ["M9", 557.580, 128.381],
+    ["M9", 557.580, 132.381],
+    ["M9", 557.580, 136.381],
+    ["M9", 557.580, 140.381],
+    ["M9", 551.580, 124.381],
+    ["M9", 551.580, 128.381],
+    ["M9", 551.580, 132.381],
+    ["M9", 551.580, 136.381],
+    ["M9", 551.580, 140.381],
+    ["M9", 545.580, 124.381],
+    ["M9", 545.580, 128.381],
+    ["M9", 545.580, 132.381],
+    ["M9", 545.580, 136.381],
+    ["M9", 545.580, 140.381],
+    ["M9", 557.580, 248.797],
+    ["M9", 557.580, 252.797],
+    ["M9", 557.580, 256.797],
+    ["M9", 557.580, 260.797],
+    ["M9", 557.580, 264.797],
+    ["M9", 551.580, 248.797],
+    ["M9", 551.580, 252.797],
+    ["M9", 551.580, 256.797],
+    ["M9", 551.580, 260.797],
+    ["M9", 551.580, 264.797],
+    ["M9", 545.580, 248.797],
+    ["M9", 545.580, 252.797],
+    ["M9", 545.580, 256.797],
+    ["M9", 545.580, 260.797],
+    ["M9", 545.580, 264.797],
+]
+sources.VSS = [
+    ["M9", 116.580, 62.173],
+    ["M9", 116.580, 66.173],
+    ["M9", 116.580, 70.173],
+    ["M9", 116.580, 74.173],
+    ["M9", 116.580, 78.173],
+    ["M9", 110.580, 62.173],
+    ["M9", 110.580, 66.173],
+    ["M9", 110.580, 70.173],
+    ["M9", 110.580, 74.173],
+    ["M9", 110.580, 78.173],
+    ["M9", 116.580, 186.589],
+    ["M9", 116.580, 190.589],
+    ["M9", 116.580, 194.589],
+    ["M9", 116.580, 198.589],
+    ["M9", 116.580, 202.589],
+    ["M9", 110.580, 186.589],
+    ["M9", 110.580, 190.589],
+    ["M9", 110.580, 194.589],
+    ["M9", 110.580, 198.589],
+    ["M9", 110.580, 202.589],
+    ["M9", 116.580, 311.005],
+    ["M9", 116.580, 314.728],
+    ["M9", 116.580, 318.452],
+    ["M9", 116.580, 322.176],
+    ["M9", 116.580, 325.899],
+    ["M9", 110.580, 311.005],
+    ["M9", 110.580, 314.728],
+    ["M9", 110.580, 318.452],
+    ["M9", 110.580, 322.176],
+    ["M9", 110.580, 325.899],
+    ["M9", 242.580, 62.173],
+    ["M9", 242.580, 66.173],
+    ["M9", 242.580, 70.173],
+    ["M9", 242.580, 74.173],
+    ["M9", 242.580, 78.173],
+    ["M9", 236.580, 62.173],
+    ["M9", 236.580, 66.173],
+    ["M9", 236.580, 70.173],
+    ["M9", 236.580, 74.173],
+    ["M9", 236.580, 78.173],
+    ["M9", 242.580, 186.589],
+    ["M9", 242.580, 190.589],
+    ["M9", 242.580, 194.589],
+    ["M9", 242.580, 198.589],
+    ["M9", 242.580, 202.589],
+    ["M9", 236.580, 186.589],
+    ["M9", 236.580, 190.589],
+    ["M9", 236.580, 194.589],
+    ["M9", 236.580, 198.589],
+    ["M9", 236.580, 202.589],
+    ["M9", 242.580, 311.005],
+    ["M9", 242.580, 314.728],
+    ["M9", 242.580, 318.452],
+    ["M9", 242.580, 322.176],
+    ["M9", 242.580, 325.899],
+    ["M9", 236.580, 311.005],
+    ["M9", 236.580, 314.728],
+    ["M9", 236.580, 318.452],
+    ["M9", 236.580, 322.176],
+    ["M9", 236.580, 325.899],
+    ["M9", 368.580, 62.173],
+    ["M9", 368.580, 66.173],
+    ["M9", 368.580, 70.173],
+    ["M9", 368.580, 74.173],
+    ["M9", 368.580, 78.173],
+    ["M9", 362.580, 62.173],
+    ["M9", 362.580, 66.173],
+    ["M9", 362.580, 70.173],
+    ["M9", 362.580, 74.173],
+    ["M9", 362.580, 78.173],
+    ["M9", 356.580, 62.173],
+    ["M9", 356.580, 66.173],
+    ["M9", 356.580, 70.173],
+    ["M9", 356.580, 74.173],
+    ["M9", 356.580, 78.173],
+    ["M9", 368.580, 186.589],
+    ["M9", 368.580, 190.589],
+    ["M9", 368.580, 194.589],
+    ["M9", 368.580, 198.589],
+    ["M9", 368.580, 202.589],
+    ["M9", 362.580, 186.589],
+    ["M9", 362.580, 190.589],
+    ["M9", 362.580, 194.589],
+    ["M9", 362.580, 198.589],
+    ["M9", 362.580, 202.589],
+    ["M9", 356.580, 186.589],
+    ["M9", 356.580, 190.589],
+    ["M9", 356.580, 194.589],
+    ["M9", 356.580, 198.589],
+    ["M9", 356.580, 202.589],
+    ["M9", 368.580, 311.005],
+    ["M9", 368.580, 314.728],
+    ["M9", 368.580, 318.452],
+    ["M9", 368.580, 322.176],
+    ["M9", 368.580, 325.899],
+    ["M9", 362.580, 311.005],
+    ["M9", 362.580, 314.728],
+    ["M9", 362.580, 318.452],
+    ["M9", 362.580, 322.176],
+    ["M9", 362.580, 325.899],
+    ["M9", 356.580, 311.005],
+    ["M9", 356.580, 314.728],
+    ["M9", 356.580, 318.452],
+    ["M9", 356.580, 322.176],
+    ["M9", 356.580, 325.899],
+    ["M9", 494.580, 62.173],
+    ["M9", 494.580, 66.173],
+    ["M9", 494.580, 70.173],
+    ["M9", 494.580, 74.173],
+    ["M9", 494.580, 78.173],
+    ["M9", 488.580, 62.173],
+    ["M9", 488.580, 66.173],
+    ["M9", 488.580, 70.173],
+    ["M9", 488.580, 74.173],
+    ["M9", 488.580, 78.173],
+    ["M9", 482.580, 62.173],
+    ["M9", 482.580, 66.173],
+    ["M9", 482.580, 70.173],
+    ["M9", 482.580, 74.173],
+    ["M9", 482.580, 78.173],
+    ["M9", 494.580, 186.589],
+    ["M9", 494.580, 190.589],
+    ["M9", 494.580, 194.589],
+    ["M9", 494.580, 198.589],
+    ["M9", 494.580, 202.589],
+    ["M9", 488.580, 186.589],
+    ["M9", 488.580, 190.589],
+    ["M9", 488.580, 194.589],
+    ["M9", 488.580, 198.589],
+    ["M9", 488.580, 202.589],
+    ["M9", 482.580, 186.589],
+    ["M9", 482.580, 190.589],
+    ["M9", 482.580, 194.589],
+    ["M9", 482.580, 198.589],
+    ["M9", 482.580, 202.589],
+    ["M9", 494.580, 311.005],
+    ["M9", 494.580, 314.728],
+    ["M9", 494.580, 318.452],
+    ["M9", 494.580, 322.176],
+    ["M9", 494.580, 325.899],
+    ["M9", 488.580, 311.005],
+    ["M9", 488.580, 314.728],
+    ["M9", 488.580, 318.452],
+    ["M9", 488.580, 322.176],
+    ["M9", 488.580, 325.899],
+    ["M9", 482.580, 311.005],
+    ["M9", 482.580, 314.728],
+    ["M9", 482.580, 318.452],
+    ["M9", 482.580, 322.176],
+    ["M9", 482.580, 325.899],
+    ["M9", 614.580, 62.173],
+    ["M9", 614.580, 66.173],
+    ["M9", 614.580, 70.173],
+    ["M9", 614.580, 74.173],
+    ["M9", 614.580, 78.173],
+    ["M9", 608.580, 62.173],
+    ["M9", 608.580, 66.173],
+    ["M9", 608.580, 70.173],
+    ["M9", 608.580, 74.173],
+    ["M9", 608.580, 78.173],
+    ["M9", 614.580, 186.589],
+    ["M9", 614.580, 190.589],
+    ["M9", 614.580, 194.589],
+    ["M9", 614.580, 198.589],
+    ["M9", 614.580, 202.589],
+    ["M9", 608.580, 186.589],
+    ["M9", 608.580, 190.589],
+    ["M9", 608.580, 194.589],
+    ["M9", 608.580, 198.589],
+    ["M9", 608.580, 202.589],
+    ["M9", 614.580, 311.005],
+    ["M9", 614.580, 314.728],
+    ["M9", 614.580, 318.452],
+    ["M9", 614.580, 322.176],
+    ["M9", 614.580, 325.899],
+    ["M9", 608.580, 311.005],
+    ["M9", 608.580, 314.728],
+    ["M9", 608.580, 318.452],
+    ["M9", 608.580, 322.176],
+    ["M9", 608.580, 325.899],
+]
diff --git a/tests/faults/revision_decode.patch b/tests/faults/revision_decode.patch
new file mode 100644
index 0000000..afded76
--- /dev/null
+++ b/tests/faults/revision_decode.patch
@@ -0,0 +1,14 @@
+deliberate test bug: REVISION decoded at 0x024 instead of 0x020, so 0x020 reads 0 and 0x024
+reads the revision.
+
+--- a/rtl/mlsd_ahb_slave.sv
++++ b/rtl/mlsd_ahb_slave.sv
+@@ -83,7 +83,7 @@
+   assign transfer = hsel & hready & htrans[1] & hreadyout;
+   assign misaligned = (hsize != 3'd2) | (haddr[1:0] != 2'd0);
+   assign mapped = haddr[11:5] == 7'd0;
+-  assign revision = haddr[11:2] == 10'h008;
++  assign revision = haddr[11:2] == 10'h009;
+   assign address_index = haddr[4:2];
+   assign core_register = mapped & (address_index != 3'd0);
+   assign writable = core_register & (address_index != 3'd4) & (address_index != 3'd5);
