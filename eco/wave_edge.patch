--- a/rtl/common/baq_wave_ram.sv
+++ b/rtl/common/baq_wave_ram.sv
@@ -17,19 +17,22 @@
   logic [31:0] dout;
 
   // registered address and control
-  always_ff @(posedge clk or negedge rst_n) begin
+  // the table must outlive a main reset, so the macro's inputs change only
+  // at clock edges and a write already registered is taken whole
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       req_q   <= 1'b0;
       write_q <= 1'b0;
-      addr_q  <= '0;
-      wdata_q <= '0;
     end else begin
       req_q   <= req;
       write_q <= write;
-      if (req) begin
-        addr_q  <= addr;
-        wdata_q <= wdata;
-      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (req) begin
+      addr_q  <= addr;
+      wdata_q <= wdata;
     end
   end
 
--- a/rtl/top/ahb_slave.sv
+++ b/rtl/top/ahb_slave.sv
@@ -299,8 +299,11 @@
   end
 
   // clk side
+  // the access is held through a main reset, so that the waveform table's
+  // memory sees its address and data change only at clock edges
   handshake_response #(
-    .WIDTH (45)
+    .WIDTH      (45),
+    .DATA_RESET (1'b0)
   ) u_response (
     .clk         (clk),
     .rst_n       (rst_n),
--- a/rtl/top/handshake_response.sv
+++ b/rtl/top/handshake_response.sv
@@ -1,5 +1,6 @@
 module handshake_response #(
-  parameter int WIDTH = 1
+  parameter int WIDTH      = 1,
+  parameter bit DATA_RESET = 1'b1
 ) (
   input  logic             clk,
   input  logic             rst_n,
@@ -69,10 +70,16 @@
     .gated_clk   (data_clk)
   );
 
-  always_ff @(posedge data_clk or negedge rst_n) begin
-    if (!rst_n) begin
-      data <= '0;
-    end else begin
+  if (DATA_RESET) begin : g_data_reset
+    always_ff @(posedge data_clk or negedge rst_n) begin
+      if (!rst_n) begin
+        data <= '0;
+      end else begin
+        data <= data_async;
+      end
+    end
+  end else begin : g_data_held
+    always_ff @(posedge data_clk) begin
       data <= data_async;
     end
   end
--- a/rtl/top/wave_table.sv
+++ b/rtl/top/wave_table.sv
@@ -36,9 +36,13 @@
   logic [3:1]  stage_header;
   logic [3:1]  stage_flag;
 
+  // the memory's request, write and address must change only at clock
+  // edges, so the registers that select them are cleared at an edge, and
+  // the ahb access that they pass on is held through a main reset
+
   // partition fetches, at most one outstanding each
   for (genvar part = 0; part < 4; part++) begin : g_fetch_request
-    always_ff @(posedge clk or negedge rst_n) begin
+    always_ff @(posedge clk) begin
       if (!rst_n) begin
         fetch_pending[part] <= 1'b0;
         fetch_addr[part]    <= '0;
@@ -62,7 +66,7 @@
     end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       fetch_turn <= '0;
     end else if (fetch_issue) begin
@@ -71,7 +75,7 @@
   end
 
   // ahb first, in the cycle after its request, then fetches in rotation
-  always_ff @(posedge clk or negedge rst_n) begin
+  always_ff @(posedge clk) begin
     if (!rst_n) begin
       ahb_turn <= 1'b0;
     end else begin
