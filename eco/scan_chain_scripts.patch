--- a/flow/scan_trace.tcl
+++ b/flow/scan_trace.tcl
@@ -23,7 +23,10 @@
         set pin [[$iterm getMTerm] getName]
         # Only the stitch's own latches belong to a chain, not the TAP's
         # tdo latch
+        # The ECO's flops with asynchronous reset take their scan input
+        # through a multiplexer of their own
         if { ($pin eq "SI" && [string match SDF* $master])
+             || ($pin eq "A2" && [string match eco_scan_mux_* [$inst getName]])
              || ($pin eq "D" && [string match DLL* $master]
                  && [string match scan_lockup_* [$inst getName]]) } {
           lappend found [list $iterm $inversions]
@@ -118,6 +121,54 @@
   return [list unknown $inverted]
 }
 
+# Flop behind a scan multiplexer of the ECO, also behind the buffers that
+# hold repair may put on the way
+proc scan_mux_flop { mux } {
+  set net [[$mux findITerm Y] getNet]
+  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
+    set next NULL
+    foreach iterm [$net getITerms] {
+      if { ![$iterm isInputSignal] } {
+        continue
+      }
+      set inst [$iterm getInst]
+      set master [[$inst getMaster] getName]
+      if { [[$iterm getMTerm] getName] eq "D" && [string match DFFASRHQN* $master] } {
+        return $inst
+      }
+      if { [regexp {^(BUF|HB)} $master] } {
+        set next [[$inst findITerm Y] getNet]
+      }
+    }
+    set net $next
+  }
+  return NULL
+}
+
+# Scan multiplexer of an ECO flop, or NULL for any other register
+proc scan_mux_of_flop { flop } {
+  set iterm [$flop findITerm D]
+  if { $iterm eq "NULL" } {
+    return NULL
+  }
+  set net [$iterm getNet]
+  for { set depth 0 } { $depth < 8 && $net ne "NULL" } { incr depth } {
+    set driver [$net getFirstOutput]
+    if { $driver eq "NULL" } {
+      return NULL
+    }
+    set inst [$driver getInst]
+    if { [string match eco_scan_mux_* [$inst getName]] } {
+      return $inst
+    }
+    if { ![regexp {^(BUF|HB)} [[$inst getMaster] getName]] } {
+      return NULL
+    }
+    set net [[$inst findITerm A] getNet]
+  }
+  return NULL
+}
+
 proc scan_output_net { inst } {
   foreach pin {QN Q Y} {
     set iterm [$inst findITerm $pin]
@@ -160,11 +211,18 @@
         break
       }
       set inst [$sink getInst]
+      if { [string match eco_scan_mux_* [$inst getName]] } {
+        set inst [scan_mux_flop $inst]
+        if { $inst eq "NULL" } {
+          dict lappend chain errors "scan multiplexer [[$sink getInst] getName] drives no flop"
+          break
+        }
+      }
       set master [[$inst getMaster] getName]
       set box [$inst getBBox]
       set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
       set y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
-      if { [string match SDF* $master] } {
+      if { [string match SDF* $master] || [string match DFFASRHQN* $master] } {
         incr inversions
         dict lappend chain cells [list [$inst getName] $master $x $y $inversions]
       } elseif { [string match DLL* $master] } {
--- a/scripts/check_floorplan.tcl
+++ b/scripts/check_floorplan.tcl
@@ -477,12 +477,14 @@
   figure chain_clock_order_faults $bad_crossings 0 [expr { $bad_crossings == 0 }]
 
   # Every flop but the reset synchronizers is on a chain. The TAP's tdo
-  # latch is no flop: it only delays tdo to the falling edge of tck.
+  # latch is no flop: it only delays tdo to the falling edge of tck. A flop
+  # with set and reset pins scans through a multiplexer of its own.
   set scan_cells 0
   set plain_flops 0
   foreach inst $cells {
     set master [[$inst getMaster] getName]
-    if { [string match SDF* $master] } {
+    if { [string match SDF* $master]
+         || ([string match DFFASRHQN* $master] && [scan_mux_of_flop $inst] ne "NULL") } {
       incr scan_cells
     } elseif { [regexp {^(DFF|ASYNC_DFF|DHL|DLL)} $master]
                && ![regexp {^u_reset_sync_(core|tck)\.} [plain_name [$inst getName]]]
