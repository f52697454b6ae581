Eight input-channel lanes in every tile (release 4.0, the 8-lane derivative, plan section 8-lane derivative).

The derivative runs the RTL of release 2.0 with LANES = 8, which the requirements accept with the frame budget doubled.
The package's default sets LANES in the copy of the sources that the derivative's configurations read, so that
synthesis, layout and every check of the sign-off see the tile at 8 lanes without a define on a command line.

--- a/rtl/c3d_pkg.sv
+++ b/rtl/c3d_pkg.sv
@@ -1,5 +1,5 @@
 `ifndef C3D_LANES
-`define C3D_LANES 16
+`define C3D_LANES 8
 `endif
 
 package c3d_pkg;
