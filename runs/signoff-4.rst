Sign-off run 4: the passed-stripe RTL before the bench followed it
===================================================================

The fourth whole run read the first layout of the RTL with the passed-stripe
rule (commit ``d8871a4``), while the bench still held its reference of the
earlier rule. It ended in SIGNOFF FAIL with 25 checks passed. Every layout
check passed; the failures were all in the function group and in the record::

  FAIL  bench        13 of 14 items passed
          fail run/test=sync: BENCH FAIL, after: ERROR at 659860.00 ns, cycle 65986:
          pixel 000305ea at line 1276 column 8 of frame 2 (input 000305ea, corrected), expected 00e319ea
  ERROR coverage / mutants: with no mutant on, run test=sync does not pass
  FAIL  gatesim      18 of 20 items passed (test=sync, on both netlists)
  FAIL  record       17 of 18 items passed
          fail excepted_endpoints: 6810, recorded as 6822 (within 0.02)

The run ``sync`` expected the old behaviour: its records for stripes 319, 0
and 1 are all passed at its first take event (stripe 150), and the new RTL
frees or drops them as the specification now says. The bench's reference was
brought to the rule next (``underrun-frozen.rst``). The record check failed
because the figures moved with the new layout, which the next run records.

Figures of this layout, for the table in ``underrun.rst``: setup +1.535 ns
(func, slow), hold +0.071 ns (shift, fast), utilization 57.0% with the tree,
power 56.6 mW, static IR drop 0.046%, 45,694 synthesized cells.

The layout itself was not kept. The hand-off comparison on it found the pixel
data inputs on port nets of up to 0.28 pF, because timing-driven placement
had buffered them next to the lanes, 1.6 mm from their pins, and the Liberty
views then differed from the routed block by up to 72 ps on those inputs. The
flow now locks every input buffer on the row beside its pin (``runs/underrun.rst``).
