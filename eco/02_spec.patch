diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst	2026-12-23 05:58:36.000000000 +0000
+++ b/doc/interface.rst	2026-12-23 10:31:15.746501127 +0000
@@ -127,11 +127,31 @@
 =======  ================  ======  ============================================================
 0x00     WIDTH             3840    W = data clamped to 16 to 3840, with bit 0 cleared
 0x01     HEIGHT            2160    H = data clamped to 16 to 2160
-0x02     KERNEL_CONTROL    0       bit 0 set uses the loaded kernel, clear passes video through
+0x02     KERNEL_CONTROL    0       bits 1:0 select the filter and the output range, see below
 0x03     KERNEL_INDEX      0       index = data[5:0]
 0x04     KERNEL_DATA               writes sample s = data[13:0] at the current index, see below
 =======  ================  ======  ============================================================
 
+The bits of ``KERNEL_CONTROL`` are given in the following table. Bits 15:2
+are ignored.
+
+===  ============  =====  ======================================================
+Bit  Name          Reset  Write effect
+===  ============  =====  ======================================================
+0                  0      set uses the loaded kernel, clear passes video through
+1    LEGAL_RANGE   0      set together with bit 0 selects the legal output range
+===  ============  =====  ======================================================
+
+While bits 1 and 0 are both set, Y and C of every output beat are clipped
+after rounding to 4 to 1019 instead of 0 to 1023. A rounded value below 4
+gives 4, and one above 1019 gives 1019. The output then never carries the
+codes 0 to 3 and 1020 to 1023, which a serial digital interface reserves for
+its timing references. While bit 0 is clear the block passes video through
+unchanged, with codes 0 to 1023, whatever bit 1 holds. Both bits are written
+by the same configuration write, which waits until the pipeline is empty, so
+they apply from the next frame (specification, section 2.3). A core reset
+clears both.
+
 Kernel samples are signed Q1.12 (4096 is 1.0). A ``KERNEL_DATA`` write of
 sample s at index i does the following, where prev is the sample of the
 previous ``KERNEL_DATA`` write:
diff -ruN a/doc/spec.rst b/doc/spec.rst
--- a/doc/spec.rst	2026-12-23 08:16:10.000000000 +0000
+++ b/doc/spec.rst	2026-12-23 10:31:15.746940090 +0000
@@ -77,7 +77,11 @@
 has been made since: commit 5de60d9 gives each reciprocal step its own
 register scope, because the sign-off's register match numbered the stage
 flops differently from synthesis (run 16). It changes no function and no
-outline.
+outline. A second change, made for a metal-only revision of the routed
+block, adds the legal output range of ``KERNEL_CONTROL`` bit 1 (section
+3.5). It adds one register to the configuration bank and one clip of each
+output component where the codes enter the output FIFO, and leaves every
+other register and the outline as they were.
 
 ==========================================  ==================================
 Item                                        Value
@@ -161,7 +165,8 @@
 frame exactly as an early start of frame does. Writes therefore take effect
 from the next frame, and the kernel, ``KERNEL_CONTROL`` and K0 never change
 within a frame. While ``KERNEL_CONTROL`` bit 0 is clear the block passes
-video through unchanged.
+video through unchanged, whatever bit 1 holds. Bit 1 selects the legal output
+range while bit 0 is set (section 3.5).
 
 The write waits until the sequencer is idle, the output is empty and the
 generator is idle, all three for four clocks in a row, because the output's
@@ -341,12 +346,26 @@
 
    accHY = c0 * v_0 + sum(k = 1..NH) c_k * (v_-k + v_k)
    accHC = c0 * w_0 + sum(k even, 2..NH) c_k * (w_-k + w_k)
-   Y     = clip((accHY * R_HY + 2^(p_HY+19)) >>> (p_HY + 20), 0, 1023)
-   C     = clip((accHC * R_HC + 2^(p_HC+19)) >>> (p_HC + 20), 0, 1023)
+   Y     = clip((accHY * R_HY + 2^(p_HY+19)) >>> (p_HY + 20), low, high)
+   C     = clip((accHC * R_HC + 2^(p_HC+19)) >>> (p_HC + 20), low, high)
 
-The coefficients are those of the horizontal set of (x, y). In pass-through
+The coefficients are those of the horizontal set of (x, y). The clip limits
+follow ``KERNEL_CONTROL`` as given in the following table. In pass-through
 the output equals the input exactly.
 
+===========  ===  ====  ===================================
+Bits 1, 0    low  high  Output
+===========  ===  ====  ===================================
+x, 0         0    1023  pass-through
+0, 1         0    1023  filtered, full range
+1, 1         4    1019  filtered, legal range
+===========  ===  ====  ===================================
+
+The legal range keeps the codes 0 to 3 and 1020 to 1023 free for the timing
+references of a serial digital interface. The RTL clips each component to 0
+to 1023 at clock 16 and to the legal range where the code enters the output
+FIFO, which gives the same result at the port.
+
 ==============================================================================
 4  Resets
 ==============================================================================
