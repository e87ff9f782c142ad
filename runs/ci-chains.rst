===================================================
ci-chains: scan chains judged on CI's placed design
===================================================

CI places the design globally and runs the floorplan check on
``place/global.odb``, before the flow's stitch stage has run. The check's
chain test failed only on a database of the ``placed`` stage and otherwise
printed a note, and nothing in CI read ``scan_chains`` in flow/chains.tcl. A
change of the chain count or a fault in the stitching could therefore land
with CI passing.

``make floorplan-check`` on a database of the ``global`` stage now runs
flow/stitch.tcl unchanged on a copy under ``build/lsu/ci``, with
``FLOW_BUILD`` pointed at that folder, and the floorplan check judges the
stitched copy. The chain test fails at every stage, and the check also fails
when ``scan_chains`` is not the specification's 12. The outline and strap
checks still read ``place/global.odb``. The copy's ``stitch.odb`` was
byte-identical to the one that the flow's own stitch stage wrote from the same
database.

Each case ran on the global placement of commit c26304c (25 minutes on 4
threads), with a scratch copy of the tree for the bad inputs. The first bad
input set ``scan_chains`` to 11 in flow/chains.tcl::

    chains: 10882 scan flops in 11 chains
    FAIL the flow stitches 11 scan chains, expected 12
    FAIL scan chains are broken or incomplete: lengths 989 989 989 990 989 989 989 990 989 989 990 0, 0 flops on no chain
    floorplan check: 2 failures

The second disconnected the ``SI`` pin of the 450th flop of chain 5
(``pipe1.s4_rob_tag[7]``) in a copy of the stitched database, which was
checked with ``CHECK_STAGE=stitch``::

    FAIL scan chains are broken or incomplete: lengths 906 907 907 907 907 449 906 907 907 907 907 907, 458 flops on no chain
    floorplan check: 1 failures

The check of c26304c passes the same broken database with ``scan chains not
yet stitched``.

.. list-table::
   :header-rows: 1

   * - case
     - c26304c
     - this change
   * - clean global placement
     - pass, chains not judged
     - pass, chains of 906 and 907 flops
   * - ``scan_chains`` 11
     - pass, setting not read
     - 2 failures
   * - one ``SI`` pin disconnected
     - pass
     - 1 failure
   * - ``make floorplan-check`` time
     - 5.1 to 6.6 s
     - 20.6 to 24.0 s

The change adds about 16 s to CI, almost all of it the stitch session (14.6 s).
The whole ``make -j2 ci`` was not run for this change. The stitch rule of
mk/flow.mk does not list flow/chains.tcl among its inputs, so a change of the
chain count alone does not rebuild ``place/stitch.odb`` in an existing build
folder. CI builds from a clean folder and is not affected.
