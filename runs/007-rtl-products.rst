.. ==================================================================
.. 007-rtl-products.rst : open compare points of the products
.. ==================================================================

============================================
Run 007: open compare points of the products
============================================

The ``rtl`` check compares the final netlist with the RTL. On the layout of
commit 21c6e5f it proved all but 356 of 51,093 compare points, and on the
trimmed layout of run 006 all but 357. The open points pass 64 random runs
of 20,000 cycles. The note names only the first three (``u_column.im_high_q``),
but ``rtl/points.txt`` of the run lists the upper bits of every product
register:

=================================================================  ======
Registers                                                          Open
=================================================================  ======
``u_column`` mask partial products ``{re,im}_{low,high}_q``        76
``u_column.u_fft`` twiddle ``common_2``, ``re/im_product_2``       84
``u_row.u_fft`` twiddle ``common_2``, ``re/im_product_2``          84
rotator ``product_re_2`` and ``product_im_2`` of both engines      76
``u_tracker.floor_limit``                                          36
``u_tracker.peak_flags[1]``                                        1
=================================================================  ======

Synthesis keeps each of these registers under its own name, with the
register policy and polarity of its script, but builds the products in
radix-4 digits, as its estimate lists them::

  24 bits, sum of product 16 x 8 in digits of radix 4, for speed

The check's reference adds rows of AND gates, so the two forms share no
inner nodes to match. The check's sweep stops at 3,000 conflicts a point.
Its miter, swept again with a deeper prover at 160,000 conflicts a call,
still left 286 outputs open after 15 minutes. The two low bits of
``u_tracker.floor_limit`` are absent from the netlist, since the only
compare that reads them cannot depend on them. ``peak_flags[1]`` reads
that compare and was not diagnosed further.

Synthesis has no setting that chooses the form of a product. The form
stayed radix 4 with the hard rewrites left out, with an area goal (the same
netlist byte for byte), and at a 3 ns clock. Listing the product registers
under ``[[retimed]]``, which the command allows only where synthesis moved
registers, left 2,208 of 49,767 points to the random runs, because other
registers then lost their pairing, so no entry was added. The RTL is frozen
and was not changed for this.

The behaviour of these registers is proved another way. The equivalence
job of ``tools/equiv.mk`` run on the synthesized netlist against the RTL,
from a reset of both domains with ``scan_en`` at 0, ended equivalent (exit
0) in 21 s on three threads, with all 323 outputs and 2,209 memory pins
compared. That job does not pair registers, and with registers paired it
ended undecided (exit 2), since the reference's register names do not
match the netlist's. The ``equiv`` check of the sign-off command proves the
final netlist equal to the synthesized one.

=========================  ====================  ====================
Figure                     Base                  Products as retimed
=========================  ====================  ====================
Compare points             51,093                49,767
Points on random runs      356                   2,208
``rtl`` run time           1,068 s               790 s
=========================  ====================  ====================

Scan shift and the scan outputs are not compared by any proof, and no
proof pairs the product registers one to one.
