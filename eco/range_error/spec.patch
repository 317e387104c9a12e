--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -272,8 +272,11 @@
      - ignored
 
 The engine holds ``NUM_GROUPS`` group contexts, 48 in this block, so groups
-0 to 47 are valid. A write for a group at or above ``NUM_GROUPS``, or for a
-disabled group, is dropped whole and sets ``err_status[1]``.
+0 to 47 are valid. A write for a group at or above ``NUM_GROUPS`` (48 to
+63) is dropped whole and sets ``err_status[1]`` and ``err_status[5]``. A write
+for a disabled group below ``NUM_GROUPS`` is dropped whole and sets
+``err_status[1]`` alone, so software can tell a corrupt group number from a
+write to a group that it has fenced.
 
 Configuration (opcode 2), selected by ``cmd_data[123:120]``
 
@@ -293,8 +296,9 @@
      - ``[7:0]`` mask
      - clears the ``err_status`` bits that are set in the mask
 
-A set-up or close for a group at or above ``NUM_GROUPS`` sets
-``err_status[1]``. Any other function sets ``err_status[0]``. After reset
+A set-up or close for a group at or above ``NUM_GROUPS`` is dropped and sets
+``err_status[1]`` and ``err_status[5]``. Any other function sets
+``err_status[0]``. After reset
 every group is enabled with no limit, and its open epoch is 0. Packets take
 effect in order with the writes around them. A close packet acts on a
 disabled group as on any other.
@@ -720,19 +724,30 @@
    * - 0
      - unknown opcode or configuration function
    * - 1
-     - write or packet for a group at or above ``NUM_GROUPS``, or a write to
-       a disabled group
+     - write, set-up or close for a group at or above ``NUM_GROUPS``, or a
+       write to a disabled group
    * - 2
      - completion with a stale generation
    * - 3
      - completion for a slot that is not outstanding
    * - 4
      - completion with a failing status
-   * - 7:5
+   * - 5
+     - write, set-up or close for a group at or above ``NUM_GROUPS`` (48 to
+       63)
+   * - 7:6
      - always zero
 
-Each flag is sticky until a clear-errors packet or a reset of the ``clk``
-domain.
+Each flag is a register, sticky until a clear-errors packet whose mask has its
+bit set or a reset of the ``clk`` domain (``rst_n``, alone or with ``rrst_n``,
+and the MBIST hold, which holds the domain in reset). The flags read 0 during
+such a reset and in the first cycle after it. A reset of the ``rclk`` domain
+alone leaves them as they are.
+
+Bit 5 is set in the same cycle as bit 1, by the same dropped command, and
+never without it. For example, a write to group 50 sets bits 1 and 5, a write
+to group 10 while it is disabled sets bit 1 alone, and a clear-errors packet
+with mask 0x20 then clears bit 5 and leaves bit 1 set.
 
 Requests that meet
 ------------------
