==========================================
bench2: knife-edge cases against survivors
==========================================

The survivors of bench1 called for cases in which a change of one LSB inside the datapath
reaches a report word. Four one-tone passes were added to the ``small_setups`` run, with
thresholds set from the model's own sums: one pair places each codeword sum exactly on a
threshold and the other one LSB below it. Their channels are chosen so that the reported MI
depends on the rounding of the squared magnitudes in the factor loop and on the lowest bit of
the first pivot reciprocal. The bench stays at twelve runs and about 12 s.

============= ====================== ====================== ================
Seed          All modules            Control logic          Survivors
============= ====================== ====================== ================
default       26 -> 28 of 30         18 -> 18 of 20         12, 18, 95, 107
2             26 -> 27 of 30         16 -> 16 of 20         10, 24, 26, 92, 96, 105, 110
============= ====================== ====================== ================

The remaining survivors at the default seed were analysed from the RTL. No separate
equivalence proof was run for them.

* 12 holds the mapper's clock gate open. The gate closes only when no TH is in flight and no
  reset or flush is active, and then every mapper register is either disabled or already at
  its reset value, so extra clock edges change no register. It only costs power.
* 18 removes a positive clamp of the Gram former's imaginary rounder. An imaginary part is
  at most the largest diagonal entry, which is below 2^(17+s), so the clamp cannot fire.
* 95 and 107 let the off-diagonal completion flag also fire on diagonal steps. The extra
  writes go to entries of the bank being formed, which nothing reads yet, and the real writes
  replace them before the bank is marked full.

The seed-2 survivors 24 and 26 are factor-loop rounding points that further knife-edge cases
may reach. 10, 92, 96, 105 and 110 have not been analysed.
