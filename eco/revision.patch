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
index 7eee393..ccfcb44 100644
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
+reads 0 at 0x020 runs on release 1.3 or earlier, and waits for release 1.3's
+end bound after a core reset (Access timing around resets), which holds for
+every earlier release too. The registers of releases 1.0 and 1.1 behave
+alike. Releases 1.2 and 1.3 clear DROPS and LATE on a write, and a driver
+that needs the clear cannot tell from the registers alone whether it has
+one, since a probing write clears the counter and moves APPLIED.
 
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
diff --git a/tb/README.rst b/tb/README.rst
index 415ae03..660e543 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -82,18 +82,24 @@ core_reset    long reset in mid-traffic with a waiting write and accesses    186
 fabric_reset  four-cycle fabric resets in mid-traffic, COEF read and COEF    971     0.2        0.3
               write in the first cycle after the release, a write waiting
               as the fabric enters reset (APPLIED decides)
-ahb           ID, unmapped and read-only accesses with no wait state,        3435    0.5        0.5
-              DROPS and LATE clears with wait states, wrong size and
-              alignment (two-cycle ERROR), back-to-back transfers, IDLE and
-              SEQ transfers, hready low from another slave; then DROPS and
-              LATE clears in bursts over the input rate with late tails, a
-              drop and a late tail in the core cycle of a clear (not
-              counted) with a read in the first fab_clk cycle after the
-              write, writes to ID, BEATS and APPLIED ignored, a LATE clear
-              cut by a fabric reset (APPLIED decides), a DROPS clear on the
-              beat of an adaptation result (both take effect), a DROPS
-              clear cut by a core reset (ERROR) and clears in core reset
-              (ERROR)
+ahb           ID, unmapped and read-only accesses with no wait state, DROPS  4125    0.7        0.6
+              and LATE clears with wait states, wrong size and alignment
+              (two-cycle ERROR), back-to-back transfers, IDLE and SEQ
+              transfers, hready low from another slave; then DROPS and LATE
+              clears in bursts over the input rate with late tails, a drop
+              and a late tail in the core cycle of a clear (not counted)
+              with a read in the first fab_clk cycle after the write,
+              writes to ID, BEATS and APPLIED ignored, a LATE clear cut by
+              a fabric reset (APPLIED decides), a DROPS clear on the beat
+              of an adaptation result (both take effect), a DROPS clear cut
+              by a core reset (ERROR) and clears in core reset (ERROR);
+              then a REVISION word read at 0x020 (OKAY at once, every other
+              size and alignment ERROR), REVISION writes ignored, REVISION
+              read back to back with ID and core registers, at the first
+              fab_clk edge after a fabric reset, in core reset behind
+              core-register ERRORs and in the second ERROR cycle at the
+              core release, and offsets 0x024 to 0xFFC one address bit from
+              a register (read 0, writes ignored)
 noise         full rate with strong coloured noise (about a quarter of the   3267    0.7        0.5
               symbols wrong), so that arithmetic and tie rules show in
               the decisions, and a COEF write midway
@@ -224,9 +230,26 @@ W + 127 and beat W + 128 of the first adapted window W, so its APPLIED must be
 W + 128 exactly. The model then expects the window's result in COEF and no
 cancelled run.
 
+Each unmapped offset of the REVISION checks differs in one address bit from
+REVISION, ID or a core register (0x024, 0x028, 0x02C, 0x030, 0x034, 0x038,
+0x03C, 0x040, 0x060, 0x080, 0x0A0, 0x100, 0x120, 0x200, 0x220, 0x400, 0x420,
+0x800, 0x820), and 0xFE0 and 0xFFC lie at the top. Bits 2 to 4 and 6 to 11 are
+each set once on top of 0x020, and bits 6 to 11 on top of 0x000, so a decoder
+that ignores one address bit answers one of these reads, or the ID or REVISION
+read, with another register's value. Each offset is read on its own, then
+written with all ones back to back, after which CTRL, COEF, STEP and APPLIED
+must be unchanged. Release 1.3, where 0x020 reads 0, fails the run at its first
+REVISION read.
+
 Known misses
 ------------
 
+* The REVISION checks fail release 1.3 only on the value: its size and
+  alignment ERRORs and unmapped reads answer as the new checks expect. A run
+  stops after ten failures, so on release 1.3 the REVISION reads in the
+  resets are not reached. Decoders that ignore one address bit are tested by
+  the offsets above, but only the decode at 0x024 is planted as a fault of
+  the RTL.
 * Outside the tie run, tied or unmerged final states rarely differ in their
   decided symbols, so the readout's compare is seen almost only there.
 * Accumulator saturation one step short of the limit, and the adaptation run
@@ -311,6 +334,7 @@ drop counted in the cycle of its clear                ahb
 late tail counted in the cycle of its clear           ahb
 saturated DROPS not cleared                           saturation
 BEATS writable, with wait states and APPLIED moving   ahb
+REVISION minor number 5 in place of 4                 ahb
 write hold and core up back at three cycles           reset_pulses
 ====================================================  ============
 
diff --git a/tb/mlsd_tb.sv b/tb/mlsd_tb.sv
index cb55476..22cf40a 100644
--- a/tb/mlsd_tb.sv
+++ b/tb/mlsd_tb.sv
@@ -1569,7 +1569,8 @@ module mlsd_tb;
 
     // fabric and unmapped registers answer at once
     expect_quick(0, REG_ID, ID_VALUE, "ID");
-    expect_quick(0, 12'h020, 32'h0, "unmapped read");
+    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION");
+    expect_quick(0, 12'h024, 32'h0, "unmapped read");
     expect_quick(0, 12'h3F0, 32'h0, "unmapped read");
     expect_quick(0, 12'hFFC, 32'h0, "unmapped read");
     expect_quick(1, 12'h024, 32'h0, "unmapped write");
@@ -1595,7 +1596,7 @@ module mlsd_tb;
     expect_error(0, 12'h00A, "misaligned read");
     expect_error(1, 12'h009, "misaligned write");
     expect_error(1, 12'h00F, "misaligned write");
-    expect_error(0, 12'h023, "misaligned unmapped read");
+    expect_error(0, 12'h023, "misaligned REVISION read");
     expect_model_read(REG_COEF, "COEF after refused writes");
     expect_model_read(REG_CTRL, "CTRL after refused writes");
 
@@ -1969,6 +1970,126 @@ module mlsd_tb;
     wait_cycles(100);
   endtask
 
+  // the two-cycle ERROR, with hrdata 0 for a read
+  task automatic expect_revision_error(bit write, logic [11:0] address, logic [2:0] size, string what);
+    expect_error(write, address, what, size);
+    if (!write && bus[0].rdata !== 32'h0)
+      fail($sformatf("%s: 0x%03h size %0d gave hrdata %h with ERROR", what, address, size, bus[0].rdata));
+  endtask
+
+  // fabric registers answer with no wait state and core registers may wait, unless the core is down
+  task automatic check_sequence(string what, bit core_down = 0);
+    logic [31:0] expected;
+    bit fabric;
+    model.update(cycle, cycle);
+    foreach (bus[i]) begin
+      expected = bus[i].write ? 32'h0 : model.register_value(bus[i].address);
+      fabric = bus[i].address == REG_ID || bus[i].address == REG_REVISION || bus[i].address >= 12'h024;
+      if (bus[i].size != WORD || bus[i].address[1:0] != 0 || (core_down && !fabric)) begin
+        if (bus[i].resp !== 1'b1 || bus[i].waits != 1 || (!bus[i].write && bus[i].rdata !== 32'h0))
+          fail($sformatf("%s: transfer %0d, %s 0x%03h size %0d gave %h resp %b after %0d wait states, expected the two-cycle ERROR",
+                         what, i, bus[i].write ? "write" : "read", bus[i].address, bus[i].size, bus[i].rdata, bus[i].resp, bus[i].waits));
+        continue;
+      end
+      if (bus[i].resp !== 1'b0 || (fabric && bus[i].waits != 0) || (!bus[i].write && bus[i].rdata !== expected))
+        fail($sformatf("%s: transfer %0d, %s 0x%03h gave %h resp %b after %0d wait states, expected %h OKAY",
+                       what, i, bus[i].write ? "write" : "read", bus[i].address, bus[i].rdata, bus[i].resp, bus[i].waits, expected));
+    end
+  endtask
+
+  task automatic test_revision();
+    logic [11:0] unmapped[$];
+    realtime released;
+    core_write(REG_COEF, coef(6, 18, -4));
+    core_write(REG_STEP, 32'h00300030);
+    core_sync();
+    set_traffic(TRAFFIC_NOMINAL);
+
+    // only a word read at 0x020 answers
+    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION word read");
+    for (int size = 0; size < 8; size++)
+      if (size != WORD)
+        expect_revision_error(0, REG_REVISION, size, "REVISION read of a wrong size");
+    for (int offset = 1; offset < 4; offset++)
+      expect_revision_error(0, REG_REVISION + offset, WORD, "misaligned REVISION read");
+    expect_revision_error(0, 12'h021, 3'd0, "misaligned REVISION byte read");
+    expect_revision_error(0, 12'h022, 3'd1, "misaligned REVISION halfword read");
+    expect_revision_error(0, 12'h023, 3'd0, "misaligned REVISION byte read");
+    expect_revision_error(1, REG_REVISION, 3'd1, "REVISION halfword write");
+    expect_revision_error(1, 12'h022, WORD, "misaligned REVISION write");
+    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION after refused accesses");
+
+    // writes to REVISION change nothing
+    bus = {transfer(1, REG_REVISION, 32'hFFFF_FFFF), transfer(0, REG_REVISION), transfer(1, REG_REVISION, 32'h0000_0105), transfer(0, REG_REVISION)};
+    ahb_run();
+    check_sequence("REVISION write and read back to back");
+    expect_quick(1, REG_REVISION, 32'h0, "REVISION write");
+    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION after a write");
+    expect_read(REG_APPLIED, last_applied, "APPLIED after REVISION writes");
+    expect_model_read(REG_CTRL, "CTRL after REVISION writes");
+    expect_model_read(REG_COEF, "COEF after REVISION writes");
+    expect_model_read(REG_STEP, "STEP after REVISION writes");
+
+    // one address bit away from a register, and the top of the map
+    unmapped = {12'h024, 12'h028, 12'h02C, 12'h030, 12'h034, 12'h038, 12'h03C, 12'h040, 12'h060, 12'h080, 12'h0A0,
+                12'h100, 12'h120, 12'h200, 12'h220, 12'h400, 12'h420, 12'h800, 12'h820, 12'hFE0, 12'hFFC};
+    foreach (unmapped[i])
+      expect_quick(0, unmapped[i], 32'h0, "unmapped read");
+    bus = {};
+    foreach (unmapped[i])
+      bus.push_back(transfer(1, unmapped[i], 32'hFFFF_FFFF));
+    bus.push_back(transfer(0, REG_REVISION));
+    bus.push_back(transfer(0, REG_ID));
+    ahb_run();
+    check_sequence("unmapped writes back to back");
+    expect_read(REG_APPLIED, last_applied, "APPLIED after unmapped writes");
+    expect_model_read(REG_CTRL, "CTRL after unmapped writes");
+    expect_model_read(REG_COEF, "COEF after unmapped writes");
+    expect_model_read(REG_STEP, "STEP after unmapped writes");
+
+    // back to back with ID and core registers
+    bus = {transfer(0, REG_REVISION), transfer(0, REG_ID), transfer(0, REG_REVISION), transfer(0, REG_CTRL),
+           transfer(0, REG_REVISION), transfer(0, REG_COEF), transfer(0, REG_REVISION, 0, WORD, SEQ), transfer(0, REG_ID),
+           transfer(0, REG_STEP), transfer(0, REG_REVISION), transfer(0, 12'h024), transfer(0, REG_REVISION)};
+    ahb_run();
+    check_sequence("REVISION back to back");
+
+    // at the first rising fab_clk edge after a fabric reset
+    fabric_reset_low(4);
+    released = $realtime;
+    bus = {transfer(0, REG_REVISION), transfer(0, REG_CTRL), transfer(0, REG_REVISION)};
+    ahb_run(1);
+    if (bus[0].start < released || bus[0].start - released > fab_period_ns)
+      fail($sformatf("REVISION read after a fabric reset started %0.3f ns after the release", bus[0].start - released));
+    check_sequence("REVISION after a fabric reset");
+
+    // in core reset, also behind core-register ERRORs
+    core_sync();
+    core_reset_fall();
+    wait_cycles(20);
+    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION in core reset");
+    bus = {transfer(0, REG_CTRL), transfer(0, REG_REVISION), transfer(1, REG_COEF, coef(4, 4, 4)), transfer(0, REG_REVISION),
+           transfer(0, REG_ID), transfer(0, REG_REVISION), transfer(0, REG_BEATS), transfer(0, REG_REVISION, 0, 3'd1),
+           transfer(0, REG_REVISION), transfer(1, REG_REVISION, 32'hFFFF_FFFF), transfer(0, REG_REVISION)};
+    ahb_run();
+    write_pending = 0;
+    check_sequence("REVISION in core reset", 1);
+
+    // REVISION in the second ERROR cycle at the release
+    wait_cycles(10);
+    @(negedge fab_clk);
+    bus = {transfer(0, REG_CTRL), transfer(0, REG_REVISION), transfer(0, REG_ID), transfer(0, REG_REVISION)};
+    core_reset_rise();
+    ahb_run(1);
+    if (bus[0].start < core_rise_time || bus[0].start - core_rise_time > fab_period_ns)
+      fail($sformatf("CTRL read at the core release started %0.3f ns after the release", bus[0].start - core_rise_time));
+    check_sequence("REVISION at the core release", 1);
+    wait_cycles(30);
+    expect_defaults("registers after a core reset with REVISION reads");
+    expect_quick(0, REG_REVISION, REVISION_VALUE, "REVISION after a core reset");
+    wait_cycles(20);
+  endtask
+
   // counters at the limit, run only from tb/saturation/saturation_tb.sv, which makes the deposit
   task automatic test_saturation();
     longint first;
@@ -2082,6 +2203,7 @@ module mlsd_tb;
       "ahb": begin
         test_ahb();
         test_clear();
+        test_revision();
       end
       "noise": test_noise();
       "ties": test_ties();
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
