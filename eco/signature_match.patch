diff --git a/Makefile b/Makefile
index 5980774..76d38d8 100644
--- a/Makefile
+++ b/Makefile
@@ -7,7 +7,7 @@ export QT_QPA_PLATFORM := offscreen
 
 PART := build/sfb_part
 PART_RTL := rtl/sfb_pkg.sv rtl/sfb_bin_ram.sv rtl/sfb_bin_pipe.sv rtl/sfb_hash.sv rtl/sfb_draw.sv \
-  rtl/sfb_bucket.sv rtl/sfb_decide.sv rtl/sfb_part_regs.sv rtl/sfb_part_control.sv rtl/sfb_part.sv
+  rtl/sfb_bucket.sv rtl/sfb_decide.sv rtl/sfb_match.sv rtl/sfb_part_regs.sv rtl/sfb_part_control.sv rtl/sfb_part.sv
 FLOW_LIB := flow/lib/platform.tcl flow/lib/flow.tcl flow/lib/checks.tcl flow/lib/scan.tcl flow/lib/views.tcl
 PART_SDC := flow/sfb_part/func.sdc flow/sfb_part/shift.sdc
 PART_VIEW_FILES := $(PART)/views/sfb_part.lef $(PART)/views/sfb_part.v $(PART)/views/sfb_part.sdc \
diff --git a/design.json b/design.json
index 106be6d..2ce3677 100644
--- a/design.json
+++ b/design.json
@@ -8,6 +8,7 @@
     "rtl/sfb_draw.sv",
     "rtl/sfb_bucket.sv",
     "rtl/sfb_decide.sv",
+    "rtl/sfb_match.sv",
     "rtl/sfb_part_regs.sv",
     "rtl/sfb_part_control.sv",
     "rtl/sfb_part.sv",
diff --git a/designs/sfb_part.json b/designs/sfb_part.json
index 36a23ae..b3c2b93 100644
--- a/designs/sfb_part.json
+++ b/designs/sfb_part.json
@@ -8,6 +8,7 @@
     "rtl/sfb_draw.sv",
     "rtl/sfb_bucket.sv",
     "rtl/sfb_decide.sv",
+    "rtl/sfb_match.sv",
     "rtl/sfb_part_regs.sv",
     "rtl/sfb_part_control.sv",
     "rtl/sfb_part.sv"
diff --git a/model/sfb_model_pkg.sv b/model/sfb_model_pkg.sv
index c98f9d3..a9ca309 100644
--- a/model/sfb_model_pkg.sv
+++ b/model/sfb_model_pkg.sv
@@ -43,6 +43,9 @@ package sfb_model_pkg;
   localparam int REG_KEY_SEED = 8'h08;
   localparam int REG_STATUS = 8'h10;
   localparam int REG_TOKENS = 8'h11;
+  localparam int REG_MATCH_ENABLE = 8'h20;
+  localparam int REG_MATCH_SIGNATURE = 8'h40;
+  localparam int MATCH_ENTRIES = 8;
 
   // statistics counters
   localparam int STAT_ENQUEUE = 0;
@@ -106,6 +109,7 @@ package sfb_model_pkg;
     logic [1:0] epoch;
     logic generation;
     logic [3:0] now;
+    logic matched;
     logic [1:0] touch;
     logic [1:0][LEVELS-1:0][7:0] index;
     logic [15:0] pmin;
@@ -178,6 +182,8 @@ package sfb_model_pkg;
     logic [15:0] bucket_depth;
     logic [15:0] draw_seed;
     logic [15:0] key_seed;
+    logic [MATCH_ENTRIES-1:0] match_enable;
+    logic [63:0] match_signature[MATCH_ENTRIES];
 
     logic ready;
     logic [31:0] draw;
@@ -216,6 +222,9 @@ package sfb_model_pkg;
       bucket_depth = 16;
       draw_seed = DRAW_RESET_SEED;
       key_seed = 0;
+      match_enable = 0;
+      foreach (match_signature[n])
+        match_signature[n] = 0;
       ready = 0;
       draw = draw_load(DRAW_RESET_SEED);
       tokens = 16;
@@ -269,6 +278,8 @@ package sfb_model_pkg;
               other.epoch, other.active, other.generation, other.pending, other.walking, other.scrub_word,
               other.swap_strobe})
         return 0;
+      if (match_enable != other.match_enable || match_signature != other.match_signature)
+        return 0;
       if (keys != other.keys)
         return 0;
       if (pipe != other.pipe)
@@ -301,6 +312,13 @@ package sfb_model_pkg;
       return read_bin(set, level, hash(set, level, signature), epoch[set]);
     endfunction
 
+    function bit entry_match(logic [63:0] signature);
+      foreach (match_signature[n])
+        if (match_enable[n] && match_signature[n] == signature)
+          return 1;
+      return 0;
+    endfunction
+
     function void take_tags(ref operation_t op);
       op.active = active;
       op.epoch = epoch;
@@ -309,7 +327,10 @@ package sfb_model_pkg;
       for (int s = 0; s < 2; s++)
         for (int l = 0; l < LEVELS; l++)
           op.index[s][l] = hash(s, l, op.signature);
-      if (!op.dequeue || op.event_generation == generation)
+      op.matched = op.valid && entry_match(op.signature);
+      if (op.matched)
+        op.touch = 2'b00;
+      else if (!op.dequeue || op.event_generation == generation)
         op.touch = 2'b11;
       else
         op.touch = active ? 2'b10 : 2'b01;
@@ -384,6 +405,10 @@ package sfb_model_pkg;
       op.tokens = tokens;
       if (op.dequeue)
         return 0;
+      if (op.matched) begin
+        op.pass = 1;
+        return 0;
+      end
       if (op.pmin == 16'hFFFF) begin
         if (tokens != 0) begin
           op.pass = 1;
@@ -516,8 +541,12 @@ package sfb_model_pkg;
         REG_KEY_SEED: return key_seed;
         REG_STATUS: return {4'h0, now, 3'h0, walking, pending, active, generation, ready};
         REG_TOKENS: return tokens;
-        default: return 16'h0;
+        REG_MATCH_ENABLE: return 16'(match_enable);
+        default: ;
       endcase
+      if (number >= REG_MATCH_SIGNATURE && number < REG_MATCH_SIGNATURE + 4 * MATCH_ENTRIES)
+        return match_signature[(number - REG_MATCH_SIGNATURE) / 4][16 * (number % 4) +: 16];
+      return 16'h0;
     endfunction
 
     // a write landing at the end of the current cycle, after its step
@@ -538,8 +567,11 @@ package sfb_model_pkg;
           key_seed = value;
           generator = key_seed_state(value);
         end
+        REG_MATCH_ENABLE: match_enable = value[MATCH_ENTRIES-1:0];
         default: ;
       endcase
+      if (number >= REG_MATCH_SIGNATURE && number < REG_MATCH_SIGNATURE + 4 * MATCH_ENTRIES)
+        match_signature[(number - REG_MATCH_SIGNATURE) / 4][16 * (number % 4) +: 16] = value;
     endfunction
 
     function bit busy();
diff --git a/rtl/sfb_bin_pipe.sv b/rtl/sfb_bin_pipe.sv
index 982b7c0..c07f69b 100644
--- a/rtl/sfb_bin_pipe.sv
+++ b/rtl/sfb_bin_pipe.sv
@@ -3,6 +3,7 @@ module sfb_bin_pipe (
   input  logic        reset_q,
   input  logic [7:0]  index,
   input  logic        touch,
+  input  logic        skip,
   input  logic        tag,
   input  logic        enqueue,
   input  logic        dequeue,
@@ -109,11 +110,12 @@ module sfb_bin_pipe (
   logic        write_enable;
 
   // p3 read address
+  // skip: a signature-matched event, which touches no bin
   always_ff @(posedge clk) begin
     if (!reset_q) begin
       p3_touch <= 1'b0;
     end else begin
-      p3_touch <= touch;
+      p3_touch <= touch & !skip;
     end
   end
 
diff --git a/rtl/sfb_decide.sv b/rtl/sfb_decide.sv
index 2986cd6..28206da 100644
--- a/rtl/sfb_decide.sv
+++ b/rtl/sfb_decide.sv
@@ -11,6 +11,9 @@ module sfb_decide #(
   input  logic [1:0][LEVELS-1:0]       bin_empty,
   input  logic [15:0]                  draw,
   input  logic [15:0]                  tokens,
+  input  logic                         p6_match_enqueue,
+  input  logic                         p6_match_dequeue,
+  input  logic                         p7_match_enqueue,
   output logic                         take,
   output logic                         vd_valid,
   output logic                         vd_mark,
@@ -90,13 +93,14 @@ module sfb_decide #(
   assign level_p = stage_generation[6] ? bin_p[1] : bin_p[0];
   assign underflow = stage_dequeue[6] & |(stage_generation[6] ? bin_empty[1] : bin_empty[0]);
 
+  // a matched enqueue leaves the decision at p7, and p8 presents it as a pass
   always_ff @(posedge clk) begin
     if (!reset_q) begin
       p7_enqueue <= 1'b0;
       p7_dequeue <= 1'b0;
       p7_generation <= 1'b0;
     end else begin
-      p7_enqueue <= stage_enqueue[6];
+      p7_enqueue <= stage_enqueue[6] & !p6_match_enqueue;
       p7_dequeue <= stage_dequeue[6];
       p7_generation <= stage_generation[6];
     end
@@ -104,7 +108,7 @@ module sfb_decide #(
 
   always_ff @(posedge clk) begin
     p7_ecn <= stage_ecn[6];
-    p7_underflow <= underflow;
+    p7_underflow <= underflow & !p6_match_dequeue;
     p7_row0 <= row_minimum(level_p, 0, ROW_SPLIT - 1);
     p7_row1 <= row_minimum(level_p, ROW_SPLIT, LEVELS - 1);
   end
@@ -133,13 +137,13 @@ module sfb_decide #(
       st_drop_penalty <= 1'b0;
       st_underflow <= 1'b0;
     end else begin
-      vd_valid <= p7_enqueue | p7_dequeue;
+      vd_valid <= p7_enqueue | p7_dequeue | p7_match_enqueue;
       vd_mark <= probabilistic & p7_ecn;
       vd_drop <= (probabilistic & !p7_ecn) | drop_penalty;
       vd_generation <= p7_generation;
-      st_enqueue <= p7_enqueue;
+      st_enqueue <= p7_enqueue | p7_match_enqueue;
       st_dequeue <= p7_dequeue;
-      st_pass <= pass;
+      st_pass <= pass | p7_match_enqueue;
       st_mark <= probabilistic & p7_ecn;
       st_drop_prob <= probabilistic & !p7_ecn;
       st_drop_penalty <= drop_penalty;
diff --git a/rtl/sfb_match.sv b/rtl/sfb_match.sv
new file mode 100644
index 0000000..52fa710
--- /dev/null
+++ b/rtl/sfb_match.sv
@@ -0,0 +1,131 @@
+module sfb_match (
+  input  logic        clk,
+  input  logic        reset_q,
+  input  logic        cfg_valid,
+  input  logic        cfg_write,
+  input  logic [7:0]  cfg_addr,
+  input  logic [15:0] cfg_wdata,
+  output logic [15:0] match_read_data,
+  input  logic [63:0] ev_signature,
+  input  logic        p2_enqueue,
+  input  logic        p2_dequeue,
+  output logic        p2_skip,
+  output logic        p6_match_enqueue,
+  output logic        p6_match_dequeue,
+  output logic        p7_match_enqueue
+);
+
+  localparam int ENTRIES = 8;
+  localparam logic [7:0] ADDR_MATCH_ENABLE = 8'h20;
+  localparam logic [2:0] ADDR_MATCH_SIGNATURE = 3'b010;
+
+  logic                          access_valid;
+  logic                          access_write;
+  logic [7:0]                    access_addr;
+  logic [15:0]                   access_data;
+  logic [63:0]                   p1_signature;
+  logic                          write_strobe;
+  logic                          read_strobe;
+  logic [ENTRIES-1:0]            enable;
+  logic [ENTRIES-1:0][3:0][15:0] signature;
+  logic [ENTRIES-1:0]            equal;
+  logic [15:0]                   read_value;
+
+  logic [ENTRIES-1:0]            p2_equal;
+  logic                          p2_hit;
+  logic [7:3]                    enqueue_match;
+  logic [6:3]                    dequeue_match;
+
+  // The module registers the configuration access and the event signature itself, as the
+  // register block and the hash do, so that all its paths start at registers of its own.
+  always_ff @(posedge clk) begin
+    if (!reset_q) begin
+      access_valid <= 1'b0;
+    end else begin
+      access_valid <= cfg_valid;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    access_write <= cfg_write;
+    access_addr <= cfg_addr;
+    access_data <= cfg_wdata;
+    p1_signature <= ev_signature;
+  end
+
+  assign write_strobe = access_valid & access_write;
+  assign read_strobe = access_valid & !access_write;
+
+  // entries
+  always_ff @(posedge clk) begin
+    if (!reset_q) begin
+      enable <= '0;
+    end else if (write_strobe && access_addr == ADDR_MATCH_ENABLE) begin
+      enable <= access_data[ENTRIES-1:0];
+    end
+  end
+
+  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
+    for (genvar slice = 0; slice < 4; slice++) begin : g_slice
+      localparam logic [7:0] ADDRESS = {ADDR_MATCH_SIGNATURE, 3'(entry), 2'(slice)};
+
+      always_ff @(posedge clk) begin
+        if (!reset_q) begin
+          signature[entry][slice] <= '0;
+        end else if (write_strobe && access_addr == ADDRESS) begin
+          signature[entry][slice] <= access_data;
+        end
+      end
+    end
+
+    assign equal[entry] = enable[entry] && signature[entry] == p1_signature;
+  end
+
+  // The p1 compare is registered for each entry, so that P1 ends at each entry's comparator
+  // and the OR of the eight entries comes in P2; then the p2 to p7 match tags.
+  always_ff @(posedge clk) begin
+    if (!reset_q) begin
+      p2_equal <= '0;
+      enqueue_match <= '0;
+      dequeue_match <= '0;
+    end else begin
+      p2_equal <= equal;
+      enqueue_match <= {enqueue_match[6:3], p2_hit & p2_enqueue};
+      dequeue_match <= {dequeue_match[5:3], p2_hit & p2_dequeue};
+    end
+  end
+
+  assign p2_hit = |p2_equal;
+
+  // A matched event in P2 keeps both sets' P3 touch tags low, so that it reads and writes no bin.
+  assign p2_skip = p2_hit & (p2_enqueue | p2_dequeue);
+
+  assign p6_match_enqueue = enqueue_match[6];
+  assign p6_match_dequeue = dequeue_match[6];
+
+  // The tag sets verdict and statistics registers through an OR on their inputs, so it is
+  // held low during reset to keep those registers cleared.
+  assign p7_match_enqueue = enqueue_match[7] & reset_q;
+
+  // read data
+  always_comb begin
+    read_value = 16'h0000;
+    if (access_addr == ADDR_MATCH_ENABLE) begin
+      read_value = {8'h00, enable};
+    end
+    if (access_addr[7:5] == ADDR_MATCH_SIGNATURE) begin
+      read_value = signature[access_addr[4:2]][access_addr[1:0]];
+    end
+  end
+
+  // The module's read data register loads on every read, as the register block's does, and
+  // the two are ORed after their registers, so that the register block's read path is kept.
+  always_ff @(posedge clk) begin
+    if (!reset_q) begin
+      match_read_data <= 16'h0000;
+    end else if (read_strobe) begin
+      match_read_data <= read_value;
+    end
+  end
+
+endmodule
diff --git a/rtl/sfb_part.sv b/rtl/sfb_part.sv
index 9c81347..abdabd7 100644
--- a/rtl/sfb_part.sv
+++ b/rtl/sfb_part.sv
@@ -74,6 +74,13 @@ module sfb_part #(
   logic [15:0]                  tokens;
   logic                         take;
 
+  logic [15:0]                  regs_read_data;
+  logic [15:0]                  match_read_data;
+  logic                         p2_skip;
+  logic                         p6_match_enqueue;
+  logic                         p6_match_dequeue;
+  logic                         p7_match_enqueue;
+
   sfb_part_control u_control (
     .clk            (clk),
     .rst_n          (rst_n),
@@ -113,7 +120,7 @@ module sfb_part #(
     .cfg_write         (cfg_write),
     .cfg_addr          (cfg_addr),
     .cfg_wdata         (cfg_wdata),
-    .cfg_rdata         (cfg_rdata),
+    .cfg_rdata         (regs_read_data),
     .ready             (ready),
     .generation        (generation),
     .active            (active),
@@ -148,6 +155,26 @@ module sfb_part #(
     .index        (p2_index)
   );
 
+  sfb_match u_match (
+    .clk              (clk),
+    .reset_q          (reset_q),
+    .cfg_valid        (cfg_valid),
+    .cfg_write        (cfg_write),
+    .cfg_addr         (cfg_addr),
+    .cfg_wdata        (cfg_wdata),
+    .match_read_data  (match_read_data),
+    .ev_signature     (ev_signature),
+    .p2_enqueue       (p2_enqueue),
+    .p2_dequeue       (p2_dequeue),
+    .p2_skip          (p2_skip),
+    .p6_match_enqueue (p6_match_enqueue),
+    .p6_match_dequeue (p6_match_dequeue),
+    .p7_match_enqueue (p7_match_enqueue)
+  );
+
+  // Both read data registers load on every read, each with zero outside its own registers.
+  assign cfg_rdata = regs_read_data | match_read_data;
+
   for (genvar level = 0; level < LEVELS; level++) begin : g_level
     for (genvar set = 0; set < 2; set++) begin : g_set
       sfb_bin_pipe u_pipe (
@@ -155,6 +182,7 @@ module sfb_part #(
         .reset_q           (reset_q),
         .index             (p2_index[set][level]),
         .touch             (p2_touch[set]),
+        .skip              (p2_skip),
         .tag               (p2_tag[set]),
         .enqueue           (p2_enqueue),
         .dequeue           (p2_dequeue),
@@ -184,6 +212,9 @@ module sfb_part #(
     .bin_empty       (bin_empty),
     .draw            (draw),
     .tokens          (tokens),
+    .p6_match_enqueue (p6_match_enqueue),
+    .p6_match_dequeue (p6_match_dequeue),
+    .p7_match_enqueue (p7_match_enqueue),
     .take            (take),
     .vd_valid        (vd_valid),
     .vd_mark         (vd_mark),
