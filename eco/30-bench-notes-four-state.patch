diff --git a/tb/README.rst b/tb/README.rst
index da1db0d..8293174 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -601,6 +601,13 @@ BIST showed it: the quantile walk learns from the March data, and the histogram
 shows (path 8 read 8,388,607 learned against 65,536 not learned). The proof of that survivor covers function mode
 only.
 
-A four-state run of ``bist`` on the synthesized engine netlist, started from unknown values, reported an unknown
-control output from cycle 805. The cause has not been analysed, and no check of the project runs that case (the
-project's four-state check runs its own short bench, ``xprop_tb``, on the RTL and the netlists).
+In the four-state simulator, started from unknown values, every run of this bench fails on the synthesized netlists
+because of the simulator's pessimism, not of the design (``send_ready`` and ``ack_ready`` unknown from cycle 40, or
+``rtx_valid`` from cycle 805 with the slices as RTL), and ``bist`` fails the same way on the final netlists. Both
+resets start together, so the core leaves reset before the APB reset has cleared the crossing's ``request`` flop. The
+core's request synchronizer and acknowledge, which have no reset, then hold that one unknown, and the access strobe
+that they form is 0 for either value but unknown in the simulator, so every register write and the histogram clear
+turn unknown. With the flop alone given 0 at power-up every run passes on the synthesized netlists, ``bist`` also with
+1 and on the final netlists, and ``bist`` passes from two-state random starts (run record on the four-state BIST
+run). The project's four-state check covers the case in its ``bist`` case, which resets the APB side alone before
+both resets at their minimum lengths and runs BIST from the port and from BIST_CTRL between two spells of traffic.
