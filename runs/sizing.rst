Lane count and cell count
=========================

The requirements plan four MAC lanes and accept three to six once trial
synthesis gives the area, with about 52,000 cells as the estimate. The
locked limits set 104,000 cells as the planned size, and sign-off allows the
synthesized netlist 1.5 times that (156,000 logic cells).

Counts
------

Every figure is from the project's synthesis script at SS with the locked
1.0 ns period, counted as sign-off counts logic cells (buffers and ties
aside).

===== ========== ========= ========= ========= =================================
L     RTL        Cells     Logic     Registers Note
                           cells
===== ========== ========= ========= ========= =================================
4     7f12025    161,603   161,026   25,860    first synthesis (r01)
4     4b0ddc4    144,982   144,730   24,767    smaller IDFT and descrambler (r06)
4     ed1b1a1    87,360    87,215    15,630    smaller MAC array, normalizer and
                                               vector store
===== ========== ========= ========= ========= =================================

The first synthesis put half of the cells in the normalizer (eight
multiply units, about 50,000 cells) and the vector store (about 31,000).
Both were rewritten to two multiply units and one shared y buffer, and the
MAC array's lanes to Booth-coded carry-save multipliers, with every output
bit unchanged.

Choice of L
-----------

L stays at 4. The lanes are about 5,200 cells each, so L = 3 would save
roughly 5,000 cells of 87,000 and could not reach 52,000 either, while
L = 5 or 6 would add cells. The RTL also implements only the four-lane
write-back: at three and five lanes a bank word is split across two cycles
and needs the merge register that the bank schedule script describes, and
at six lanes words are written back 9 or 10 cycles after their read. L = 3,
5 and 6 were therefore not synthesized. The design stays about 1.7 times
the 52,000-cell estimate, which is listed as a miss.
