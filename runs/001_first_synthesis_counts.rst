Run 001: first synthesis counts and TW_BITS
===========================================

The first synthesis of the full RTL (lane at commit 8ac2fbe, combine at
fb8a89d, slow corner, RVT, LVT and SLVT mixed, registers kept) was repeated
with TW_BITS from 11 to 14 to choose the width that comes nearest the
planned sizes. The counts are the synthesis report's cells, macros not
included (``make counts``).

.. list-table::
   :header-rows: 1

   * - TW_BITS
     - Lane cells
     - Combine cells
   * - 11
     - 18,019
     - 15,318
   * - 12
     - 18,397
     - 15,805
   * - 13
     - 18,861
     - 15,918
   * - 14
     - 19,840
     - 16,670

The top's own logic does not depend on TW_BITS: 10,930 cells and 5,220
flops (plan 10,000). Every width leaves the lane and the combine under their
planned 24,000 and 19,000 cells, and 14 bits comes nearest, so TW_BITS is
14. The lane stays 17% and the combine 12% under the plan. Most of each is
the 32-point transform (about 10,700 to 12,400 cells), and the plan's
estimate is not broken down far enough to say which part it expected larger.

The same synthesis gave the flop counts that fix the scan chains: lane
3,628, combine 3,619 and top 5,220 flops. At 400 flops a chain, so that a
fifth of the 500-flop limit stays spare, that is 10, 10 and 14 chains.

Not checked here: timing at each width (synthesis estimates only), and the
RVT-only count that a unit author saw earlier (23,769 lane cells), which
comes from a different script with one threshold voltage.
