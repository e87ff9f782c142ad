==========================================================
make-stamps: stage rules that follow their inputs' content
==========================================================

The stage rules of mk/flow.mk and mk/back.mk compared file dates. A new
checkout beside an existing build folder makes every source newer than every
database, so make rebuilt the whole flow from the platform up, and a script
that was saved without a change rebuilt its stage and all later ones.

Each stage now depends on one stamp per input under build/stamps. A stamp
holds the SHA-1 of its file and is written again only when that changes, and
GNU make reads the stamp's date again after the stamp's recipe, so an
unchanged stamp does not start the stage. The inputs of an own stage are its
script, the scripts it sources (flow/load.tcl, and flow/clocks.tcl and
flow/routed.tcl where used), flow/func.sdc and the previous stage's database.
Synthesis follows the RTL, flow/config.mk, flow/synth.tcl, flow/func.sdc and
scripts/make_platform.py itself, because the platform's derived.txt only
lists what the generator removed. A picture's rule follows its database and
flow/picture.tcl.

A stamp that does not exist yet takes its file's date, so a build folder
made before this change is judged by dates once and then by content. make -n
works on a copy of the stamps (build/stamps-dry-run), so a dry run never
changes what the next build does. A database that make -n takes as rebuilt is
not newer on disk, and its stamp is then only touched in the copy, so the
later stages are listed whenever the earlier one would run.

Dry runs
========

Both forms of the rules were run with ``make -n final pictures`` (GNU Make
4.4.1) on clones of the branch, the date rules at commit c84b6cd and the
stamps at commit b3fbd22. Except in the first case, the build folder held a
placeholder file for each of the 21 outputs from the platform to the
pictures, dated in flow order and an hour after the sources. For the stamps,
one real ``make final pictures`` then wrote the stamps and ran nothing::

    make: Nothing to be done for 'final'.
    make: Nothing to be done for 'pictures'.

A changed script shows its stamp and the stages from it on::

    $ echo '# dry-run test' >> flow/cts.tcl
    $ make -n final pictures
    echo stamp: flow/cts.tcl changed
    stamp: flow/cts.tcl changed
    mkdir -p build/lsu/cts build/lsu/logs
    ORFS_VARS=build/lsu/orfs/objects/asap7/lsu/base/vars.tcl FLOW_BUILD=build/lsu openroad -exit ... -log build/lsu/logs/cts.log flow/cts.tcl

.. list-table::
   :header-rows: 1

   * - case
     - steps listed, date rules (c84b6cd)
     - steps listed, stamps (b3fbd22)
   * - new clone, empty build folder
     - all 21
     - all 21
   * - every output in place
     - none
     - none
   * - every source touched, none changed
     - all 21
     - none
   * - new clone beside the same build folder
     - all 21
     - none
   * - flow/cts.tcl changed
     - cts, route, detail, final, GDS and the layout, clock and congestion pictures
     - the same
   * - flow/load.tcl changed
     - floorplan to final, GDS and the four pictures
     - the same
   * - rtl/lsu_store_queue.v changed
     - synthesis to final, GDS and the four pictures
     - the same
   * - scripts/make_platform.py changed
     - all 21
     - all 21
   * - place/placed.odb touched
     - cts to final, GDS and the four pictures
     - none
   * - flow/cts.tcl changed, make -n, then restored
     - cts to final, GDS and the three pictures after it
     - none

A real make with a stand-in for openroad
========================================

On a clone of b3fbd22 with the same placeholders, ``make
build/lsu/route/detailed.odb`` ran with OPENROAD set to a small script that
writes a stage's database as the checksum of its script without comment
lines. A changed command in flow/cts.tcl ran the tree, route and detail
stages, and a second make ran nothing. A comment added to flow/cts.tcl ran the
tree stage alone, because its database came out the same::

    stamp: flow/cts.tcl changed
    fake_openroad -threads 8 -log build/lsu/logs/cts.log flow/cts.tcl
    fake openroad flow/cts.tcl -> build/lsu/cts/cts.odb

A touched flow/route.tcl then ran nothing.

What was not checked
====================

No stage of the flow ran, and every database was a placeholder.

A stage whose recipe ends without rewriting its database counts as changed,
so the later stages run. A deleted RTL file changes no stamp and is not
noticed, as with the date rules. The targets eco and views are phony and run
every time, as before. Because eco rewrites the final database, the next
``make final`` streams the GDS again and redraws the layout picture, where
the date rules redrew only the picture. Inside ``make -n signoff`` the nested
``make eco`` and ``make views`` start again from the real stamps, so that
dry run of views does not see the final stage that it listed before.
