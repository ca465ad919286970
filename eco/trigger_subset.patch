diff --git a/model/caltrg_model.py b/model/caltrg_model.py
index 709c19e..296c52f 100644
--- a/model/caltrg_model.py
+++ b/model/caltrg_model.py
@@ -307,10 +307,13 @@ def run_event(beats, tables, config=None):
     layers = layer_results(energies)
     weights, views = fit_event(layers, layer_threshold)
 
+    # Bits 1 and 4 are subsets of bit 0, whatever the two thresholds are set to
     total = layers["T"]
-    energy_bits = int(total >= threshold_low) | (int(total >= threshold_high) << 1)
+    low = total >= threshold_low
+    high = low and total >= threshold_high
+    energy_bits = int(low) | (int(high) << 1)
     both_valid = views["x"]["valid"] and views["y"]["valid"]
-    in_cone = both_valid and all(abs(views[v]["slope"]) <= slope_limit for v in VIEWS)
+    in_cone = low and both_valid and all(abs(views[v]["slope"]) <= slope_limit for v in VIEWS)
     layer_count = sum(1 for w in layers["W"] if w >= layer_threshold)
 
     fields = {
diff --git a/model/test_model.py b/model/test_model.py
index 091b3c3..c27cd20 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -280,6 +280,16 @@ def test_energy_thresholds_inclusive():
     assert word & 0x3 == 0b00
 
 
+def test_high_and_in_cone_need_the_low_bit():
+    beats = event_from_energies(split(build_shower()))
+    total = m.run_event(beats, flat_tables(), {})["T"]
+    scan = {"threshold_high": total - 1, "slope_limit": 0xFFFF}
+    assert m.run_event(beats, flat_tables(), dict(scan, threshold_low=total + 1))["word"] & 0x13 == 0
+    assert m.run_event(beats, flat_tables(), dict(scan, threshold_low=total))["word"] & 0x13 == 0x13
+    word = m.run_event(beats, flat_tables(), {"threshold_low": total, "threshold_high": total + 1, "slope_limit": 0xFFFF})["word"]
+    assert word & 0x13 == 0x11
+
+
 def test_in_cone_limit_inclusive():
     beats = event_from_energies(split(build_shower()))
     result = m.run_event(beats, flat_tables(), {})
diff --git a/rtl/caltrg_trigger.sv b/rtl/caltrg_trigger.sv
index 2baee2e..098abd3 100644
--- a/rtl/caltrg_trigger.sv
+++ b/rtl/caltrg_trigger.sv
@@ -42,7 +42,7 @@ module caltrg_trigger
   logic [1:0] energy_bits;
 
   assign energy_bits[0] = {1'b0, tower_sum} >= tower_threshold_low;
-  assign energy_bits[1] = {1'b0, tower_sum} >= tower_threshold_high;
+  assign energy_bits[1] = energy_bits[0] && ({1'b0, tower_sum} >= tower_threshold_high);
 
   // Held until the word
   logic [1:0] held_energy;
@@ -62,7 +62,7 @@ module caltrg_trigger
   logic [31:0] word;
 
   assign word = {slope_y_q34, slope_x_q34, layer_count, held_peak_crystal, held_peak_layer,
-                 contained, in_cone, view_valid, held_energy};
+                 contained, in_cone && held_energy[0], view_valid, held_energy};
 
   // Strobes
   always_ff @(posedge clk) begin
diff --git a/tb/caltrg_tb.sv b/tb/caltrg_tb.sv
index 106bae8..381dc8e 100644
--- a/tb/caltrg_tb.sv
+++ b/tb/caltrg_tb.sv
@@ -1,6 +1,12 @@
 `timescale 1ns/1ps
 
 // Self-checking top-level testbench of CALTRG
+
+// Case folder, relative to the folder that the bench runs in
+`ifndef CALTRG_CASES
+`define CALTRG_CASES "tests/cases/"
+`endif
+
 module caltrg_tb;
 
   // Event shape, map and timing
@@ -491,7 +497,7 @@ module caltrg_tb;
 
   task automatic load_case(input string name);
     string directory;
-    directory = {"tests/cases/", name, "/"};
+    directory = {`CALTRG_CASES, name, "/"};
     case_count[0] = '0;
     foreach (case_table[i]) case_table[i] = SENTINEL;
     foreach (case_config[i]) case_config[i] = SENTINEL;
@@ -576,7 +582,20 @@ module caltrg_tb;
     item.serial = fe_serial;
     item.last_edge = clk_edge;
     item.word = case_word[send_list[fe_pos]];
-    if (event_low_bit[fe_serial % SERIALS] >= 0) item.word[0] = event_low_bit[fe_serial % SERIALS][0];
+
+    // Bits 1 and 4 are subsets of bit 0. Once THRESHOLD_LOW sets bit 0, they are known only where the
+    // case word has bit 0 too.
+    if (event_low_bit[fe_serial % SERIALS] == 0) begin
+      item.word[0] = 1'b0;
+      item.word[1] = 1'b0;
+      item.word[4] = 1'b0;
+    end else if (event_low_bit[fe_serial % SERIALS] == 1) begin
+      if (!item.word[0]) begin
+        fail($sformatf("case event %0d has bit 0 clear, so its bits 1 and 4 under THRESHOLD_LOW 0 are unknown",
+                       send_list[fe_pos]));
+      end
+      item.word[0] = 1'b1;
+    end
     pipeline_free_edge = clk_edge + WORD_LATENCY + 2;
     energy_queue.push_back(item);
     word_queue.push_back(item);
@@ -2512,6 +2531,7 @@ module caltrg_tb;
 
   task automatic run_config();
     int events [$];
+    int chosen;
     int target;
     int offset;
     int id;
@@ -2525,6 +2545,7 @@ module caltrg_tb;
 
     // A THRESHOLD_LOW write that takes effect from two edges before to two edges after the one that
     // accepts beat 0. The values 0 and 0xFFFFFF fix bit 0 of the word, so the copy edge shows in it.
+    // Events whose case word has bit 0 set also show it in bits 1 and 4.
     axi_delay_max = 0;
     bready_mode = 0;
     write_word(ADDR_CTRL, 32'h0);
@@ -2532,7 +2553,8 @@ module caltrg_tb;
     for (int trial = 0; trial < 10; trial++) begin
       offset = trial % 5 - 2;
       events.delete();
-      events.push_back(random_below(case_events));
+      do chosen = random_below(case_events); while (!case_word[chosen][0]);
+      events.push_back(chosen);
       send_list = events;
       fe_pos = 0;
       fe_beat = 0;
@@ -2954,7 +2976,7 @@ module caltrg_tb;
   // exactly 16 (Q8.8) in both views, which any error in the sums moves to another Q3.4 step.
   localparam logic [31:0] UNIT_TABLE_WORD = 32'h1000_0000;
   localparam int UNIT_EVENTS = 4;
-  localparam logic [31:0] UNIT_WORDS [UNIT_EVENTS] = '{32'hFDF9_017C, 32'h0002_007F, 32'hFFFD_007C, 32'h0205_007C};
+  localparam logic [31:0] UNIT_WORDS [UNIT_EVENTS] = '{32'hFDF9_016C, 32'h0002_007F, 32'hFFFD_006C, 32'h0205_006C};
 
   function automatic void set_end(input int index, input int layer, input int crystal, input int side,
                                   input logic [47:0] adcs);
diff --git a/tests/cases/config/expect_word.hex b/tests/cases/config/expect_word.hex
index 0e723af..c277408 100644
--- a/tests/cases/config/expect_word.hex
+++ b/tests/cases/config/expect_word.hex
@@ -1,24 +1,24 @@
 3069d5ed
 3069d5fd
-306995ee
+306995ec
 2e6215fd
 3032216d
 3032217d
-3031e16e
+3031e16c
 3032217d
 13edc67d
 13edc67d
-13ed866e
+13ed866c
 13ea067d
 1839c15d
 1839c15d
-1839810e
+1839810c
 183a015d
 200e22ed
 200e22fd
-200de2ee
+200de2ec
 200e22fd
 09d60dff
 09d60dfd
-09d5cdee
+09d5cdec
 09d60dfd
diff --git a/tests/cases/corners/config.hex b/tests/cases/corners/config.hex
index 4e90e42..2f9a446 100644
--- a/tests/cases/corners/config.hex
+++ b/tests/cases/corners/config.hex
@@ -263,3 +263,18 @@
 00020000
 00000100
 00000100
+00000fff
+0000be1d
+0000be1b
+00000100
+0000ffff
+00000fff
+0000be1c
+0000be1b
+00000100
+0000ffff
+00000fff
+0000be1c
+0000be1d
+00000100
+0000ffff
diff --git a/tests/cases/corners/count.hex b/tests/cases/corners/count.hex
index e32a3a2..ff0ca98 100644
--- a/tests/cases/corners/count.hex
+++ b/tests/cases/corners/count.hex
@@ -1 +1 @@
-00000035
+00000038
diff --git a/tests/cases/corners/events.hex b/tests/cases/corners/events.hex
index bf32242..658e4ed 100644
--- a/tests/cases/corners/events.hex
+++ b/tests/cases/corners/events.hex
@@ -2542,3 +2542,147 @@ ffffffffffffffffffffffffffffffffffffffffffffffff
 00800700a00600400600500300200800700600900400700a
 00800200700a00400800600500600200a003007005005008
 00700a00700200800700400700400600700400300a007005
+00800500c01000500900b00d009003007008002004008009
+03405b0a713702d04f09a12f00f01001602300901001c030
+0210490720ee02a04808710a1422aa4b6a9f11422d444820
+00b00500c00a00900900b01000800b01202200900e015020
+00500400800a00600b00900b00100200b00900400600a00a
+002007005007005004009006003004007006003004008008
+00800300400800400400600300400100a00600600600a008
+00400b00700a00b00b00900e00400200b00b00a005005006
+01e03105f0a901d02f0500aa00a00b01102000800d013027
+10424647c77310626244f8451522844bcacf0eb1a535277d
+00e00a01302200901101501e01a02804f09e0220360670d3
+00600500400800200800600d00700800c01300500a00900f
+00800900d00d00400500b00d00600a00700900200c005009
+01802804507e01802b05f0ad00a00a01301f00b00e013022
+1a92a769ec7e1121e142d7ea0ac18d28750e13127c4c5977
+00700900f01a00a01101803002804108d0f501702603b065
+00400900800800800b00600a00400600d01000600800700d
+00400400400900100400500800600900900900b007007009
+00700b00a00c00900700500400200600300300100800300a
+00400900d01100300b00600d008005006009008004007008
+01e04008011202e04f0b715100f01401702900800f015022
+03b07e0fc1bf03d0720ee1ea1b435e62cbaf16b25e4aa9b7
+00a00c00a01000900c00e00b01001502403c00b00b01602d
+00500300600800500a00800900600500700600800900200b
+00900800a00500500600a00c00800500300300a00500b00a
+00b00c01002100a00901201b00300e00700b00500b008007
+13327b482a970f41d737a75601e03905d0b702204206e0dc
+00801802203a00c00f0150280300640b313704307d0fd1f8
+00a00500500e00500500c00d00700d00a01200600a00b00a
+009006008008005007002004005008004004007007007004
+00400800400800400100700b00300600900900a003006006
+00900800b01100700800e01200800400b008007004008007
+04608f0fe22804d0a11342aa00d01201e03900701601903c
+01302103e07501202904308d0a815e2395070eb1c33756cd
+00a00300b00700a00600700f00800d01401600b00b00f010
+00300300900100800900500600400600600800400a004008
+00800500200700300600800b00a00800800900200700400a
+00900600b00b00300d00700900800600b00a00600600600c
+02c05a0b616a0330620c417700600b01c02300b014018028
+01202003a08201201802a04d08a0f52004150b81942b25bc
+00a00a00200800a00d00600f00500c00a01a00400500c012
+00a00200100800600200200a00700800600600500600900b
+00600a00800700b008003009009004007004007005002006
+00500b00b01200400800801000300800c00e00600900b006
+0720e51d438e08211020c41100d01402503c00e01a03005c
+00900e01602200801001402302905309a11b0390610c8181
+00900400900a00700a00500600700600b00900700800700f
+00500900600400600700500300500400700400200b004006
+00800500c01000500900b00d009003007008002004008009
+03405b0a713702d04f09a12f00f01001602300901001c030
+0210490720ee02a04808710a1422aa4b6a9f11422d444820
+00b00500c00a00900900b01000800b01202200900e015020
+00500400800a00600b00900b00100200b00900400600a00a
+002007005007005004009006003004007006003004008008
+00800300400800400400600300400100a00600600600a008
+00400b00700a00b00b00900e00400200b00b00a005005006
+01e03105f0a901d02f0500aa00a00b01102000800d013027
+10424647c77310626244f8451522844bcacf0eb1a535277d
+00e00a01302200901101501e01a02804f09e0220360670d3
+00600500400800200800600d00700800c01300500a00900f
+00800900d00d00400500b00d00600a00700900200c005009
+01802804507e01802b05f0ad00a00a01301f00b00e013022
+1a92a769ec7e1121e142d7ea0ac18d28750e13127c4c5977
+00700900f01a00a01101803002804108d0f501702603b065
+00400900800800800b00600a00400600d01000600800700d
+00400400400900100400500800600900900900b007007009
+00700b00a00c00900700500400200600300300100800300a
+00400900d01100300b00600d008005006009008004007008
+01e04008011202e04f0b715100f01401702900800f015022
+03b07e0fc1bf03d0720ee1ea1b435e62cbaf16b25e4aa9b7
+00a00c00a01000900c00e00b01001502403c00b00b01602d
+00500300600800500a00800900600500700600800900200b
+00900800a00500500600a00c00800500300300a00500b00a
+00b00c01002100a00901201b00300e00700b00500b008007
+13327b482a970f41d737a75601e03905d0b702204206e0dc
+00801802203a00c00f0150280300640b313704307d0fd1f8
+00a00500500e00500500c00d00700d00a01200600a00b00a
+009006008008005007002004005008004004007007007004
+00400800400800400100700b00300600900900a003006006
+00900800b01100700800e01200800400b008007004008007
+04608f0fe22804d0a11342aa00d01201e03900701601903c
+01302103e07501202904308d0a815e2395070eb1c33756cd
+00a00300b00700a00600700f00800d01401600b00b00f010
+00300300900100800900500600400600600800400a004008
+00800500200700300600800b00a00800800900200700400a
+00900600b00b00300d00700900800600b00a00600600600c
+02c05a0b616a0330620c417700600b01c02300b014018028
+01202003a08201201802a04d08a0f52004150b81942b25bc
+00a00a00200800a00d00600f00500c00a01a00400500c012
+00a00200100800600200200a00700800600600500600900b
+00600a00800700b008003009009004007004007005002006
+00500b00b01200400800801000300800c00e00600900b006
+0720e51d438e08211020c41100d01402503c00e01a03005c
+00900e01602200801001402302905309a11b0390610c8181
+00900400900a00700a00500600700600b00900700800700f
+00500900600400600700500300500400700400200b004006
+00800500c01000500900b00d009003007008002004008009
+03405b0a713702d04f09a12f00f01001602300901001c030
+0210490720ee02a04808710a1422aa4b6a9f11422d444820
+00b00500c00a00900900b01000800b01202200900e015020
+00500400800a00600b00900b00100200b00900400600a00a
+002007005007005004009006003004007006003004008008
+00800300400800400400600300400100a00600600600a008
+00400b00700a00b00b00900e00400200b00b00a005005006
+01e03105f0a901d02f0500aa00a00b01102000800d013027
+10424647c77310626244f8451522844bcacf0eb1a535277d
+00e00a01302200901101501e01a02804f09e0220360670d3
+00600500400800200800600d00700800c01300500a00900f
+00800900d00d00400500b00d00600a00700900200c005009
+01802804507e01802b05f0ad00a00a01301f00b00e013022
+1a92a769ec7e1121e142d7ea0ac18d28750e13127c4c5977
+00700900f01a00a01101803002804108d0f501702603b065
+00400900800800800b00600a00400600d01000600800700d
+00400400400900100400500800600900900900b007007009
+00700b00a00c00900700500400200600300300100800300a
+00400900d01100300b00600d008005006009008004007008
+01e04008011202e04f0b715100f01401702900800f015022
+03b07e0fc1bf03d0720ee1ea1b435e62cbaf16b25e4aa9b7
+00a00c00a01000900c00e00b01001502403c00b00b01602d
+00500300600800500a00800900600500700600800900200b
+00900800a00500500600a00c00800500300300a00500b00a
+00b00c01002100a00901201b00300e00700b00500b008007
+13327b482a970f41d737a75601e03905d0b702204206e0dc
+00801802203a00c00f0150280300640b313704307d0fd1f8
+00a00500500e00500500c00d00700d00a01200600a00b00a
+009006008008005007002004005008004004007007007004
+00400800400800400100700b00300600900900a003006006
+00900800b01100700800e01200800400b008007004008007
+04608f0fe22804d0a11342aa00d01201e03900701601903c
+01302103e07501202904308d0a815e2395070eb1c33756cd
+00a00300b00700a00600700f00800d01401600b00b00f010
+00300300900100800900500600400600600800400a004008
+00800500200700300600800b00a00800800900200700400a
+00900600b00b00300d00700900800600b00a00600600600c
+02c05a0b616a0330620c417700600b01c02300b014018028
+01202003a08201201802a04d08a0f52004150b81942b25bc
+00a00a00200800a00d00600f00500c00a01a00400500c012
+00a00200100800600200200a00700800600600500600900b
+00600a00800700b008003009009004007004007005002006
+00500b00b01200400800801000300800c00e00600900b006
+0720e51d438e08211020c41100d01402503c00e01a03005c
+00900e01602200801001402302905309a11b0390610c8181
+00900400900a00700a00500600700600b00900700800700f
+00500900600400600700500300500400700400200b004006
diff --git a/tests/cases/corners/expect_readout.hex b/tests/cases/corners/expect_readout.hex
index 968098a..6a764e5 100644
--- a/tests/cases/corners/expect_readout.hex
+++ b/tests/cases/corners/expect_readout.hex
@@ -2542,3 +2542,147 @@ ebadff00
 00010001
 00010000
 00020001
+000f0003
+02820047
+01ed123c
+000f003b
+00030004
+00020002
+00030003
+00120003
+00a9003a
+10d810da
+003a00fe
+00080010
+00100007
+01290033
+12cf0e8c
+003b0171
+00060012
+00010002
+00030001
+00100004
+022f0042
+03af16d1
+00160061
+00010006
+00050003
+00310009
+11200183
+00560352
+000a0010
+00020002
+00040002
+00130003
+04440061
+00e80b9a
+00080022
+00000004
+00020001
+000e0004
+02cd0044
+00c40995
+0007001a
+00020002
+00010000
+00140006
+07430091
+003d02aa
+0002000c
+00010002
+000f0003
+02820047
+01ed123c
+000f003b
+00030004
+00020002
+00030003
+00120003
+00a9003a
+10d810da
+003a00fe
+00080010
+00100007
+01290033
+12cf0e8c
+003b0171
+00060012
+00010002
+00030001
+00100004
+022f0042
+03af16d1
+00160061
+00010006
+00050003
+00310009
+11200183
+00560352
+000a0010
+00020002
+00040002
+00130003
+04440061
+00e80b9a
+00080022
+00000004
+00020001
+000e0004
+02cd0044
+00c40995
+0007001a
+00020002
+00010000
+00140006
+07430091
+003d02aa
+0002000c
+00010002
+000f0003
+02820047
+01ed123c
+000f003b
+00030004
+00020002
+00030003
+00120003
+00a9003a
+10d810da
+003a00fe
+00080010
+00100007
+01290033
+12cf0e8c
+003b0171
+00060012
+00010002
+00030001
+00100004
+022f0042
+03af16d1
+00160061
+00010006
+00050003
+00310009
+11200183
+00560352
+000a0010
+00020002
+00040002
+00130003
+04440061
+00e80b9a
+00080022
+00000004
+00020001
+000e0004
+02cd0044
+00c40995
+0007001a
+00020002
+00010000
+00140006
+07430091
+003d02aa
+0002000c
+00010002
diff --git a/tests/cases/corners/expect_word.hex b/tests/cases/corners/expect_word.hex
index 2d771ae..eabfbb7 100644
--- a/tests/cases/corners/expect_word.hex
+++ b/tests/cases/corners/expect_word.hex
@@ -8,15 +8,15 @@ fe0219ff
 fffe19ff
 0d75664f
 0c0dd17d
-fffe0d7c
-000162fc
+fffe0d6c
+000162ec
 fe06107f
 122191fd
 0200a1c9
 003cefa4
 dc4a006d
 00002080
-f9ee20fc
+f9ee20ec
 00000b81
 e8494bed
 ec490bed
@@ -51,3 +51,6 @@ fe099aff
 00001700
 d85d948d
 2fc1698d
+f81219ec
+f81219ff
+f81219fd
diff --git a/tests/cases/random/expect_word.hex b/tests/cases/random/expect_word.hex
index d81e8b7..31fe378 100644
--- a/tests/cases/random/expect_word.hex
+++ b/tests/cases/random/expect_word.hex
@@ -11,7 +11,7 @@ fbc62ced
 00002f80
 1fe5862d
 13e6227d
-ee0d967c
+ee0d966c
 00008180
 edc9ed5d
 27018e4f
@@ -36,5 +36,5 @@ fe018afd
 e3d1629d
 00000180
 00000a80
-00496afc
+00496aec
 004ce585
diff --git a/tests/gen_cases.py b/tests/gen_cases.py
index 2326c43..617370f 100644
--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -537,6 +537,16 @@ def make_corners():
         adc = c.shower(80000.0, lines=lines, start=-1.5)
         c.add(adc, check=lambda r: fields(r)["valid_x"] and not (fields(r)["contained_x"] and fields(r)["contained_y"]))
 
+    # Threshold scan with THRESHOLD_HIGH below THRESHOLD_LOW, on a shower in cone: bits 1 and 4 need bit 0
+    adc = c.shower(60000.0, lines=((5.0, 0.3), (6.0, -0.2)), start=-1.5)
+    total = c.run(adc)["T"]
+    scan = {"threshold_high": total - 1, "slope_limit": 0xFFFF}
+    c.add(adc, dict(scan, threshold_low=total + 1),
+          check=lambda r: fields(r)["energy"] == 0b00 and both(r, "valid") == (True, True) and not fields(r)["in_cone"])
+    c.add(adc, dict(scan, threshold_low=total), check=lambda r: fields(r)["energy"] == 0b11 and fields(r)["in_cone"])
+    c.add(adc, {"threshold_low": total, "threshold_high": total + 1, "slope_limit": 0xFFFF},
+          check=lambda r: fields(r)["energy"] == 0b01 and fields(r)["in_cone"])
+
     return c.tables, c.configs, c.events
 
 
