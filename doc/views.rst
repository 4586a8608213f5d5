Hand-off views
==============

Chip integration receives ``csi_capture`` as views of the final database of one sign-off run: the layout, the netlist and its parasitics, an abstract for placement and routing, timing models at the slow and fast corners, and the constraints of both modes. ``make views`` builds them into ``build/flow/views/csi_capture/`` and copies those that are committed into ``views/csi_capture/``. The netlist and the parasitics are taken from the sign-off command's output folder, which every sign-off run empties and writes again, and signoff's ``rebuilt`` check, which runs first, compares the committed views with the built ones. ``make signoff`` therefore extracts the final database with a partial run (``--only lock,parasitics,lvs,sdc``), runs ``make views`` on it, and only then starts the whole run, which extracts the same database again.

Views
-----

=================================================  =====================  ==========================================================================
File                                               View                   Made from
=================================================  =====================  ==========================================================================
``csi_capture.gds.gz``                             layout                 the flow's ``6_final.gds`` with its dates zeroed, compressed with ``gzip -n``
``csi_capture.v.gz``                               netlist                ``layout/final.v`` of the sign-off run, without physical cells
``csi_capture.SS.spef.gz``, ``.FF.spef.gz``        parasitics             ``parasitics/SS.spef`` and ``FF.spef`` of the sign-off run
``csi_capture.lef``                                abstract               ``scripts/write_abstract.tcl`` on ``6_final.odb``
``csi_capture_SS.lib``, ``csi_capture_FF.lib``     timing models (func)   ``scripts/write_timing_model.tcl``, one OpenROAD session a corner
``csi_capture.func.sdc``, ``.shift.sdc``           constraints            the files in ``constraints/`` that the sign-off run read
``csi_capture.crossings.tcl``                      clock crossings        ``constraints/csi_capture.crossings.tcl``, sourced by both SDC files
``csi_capture.sha256``                             record                 SHA-256 of the uncompressed content of every compressed view
=================================================  =====================  ==========================================================================

Before any view is written, ``scripts/view_sources.py`` compares the SHA-256 of ``6_final.odb``, ``6_final.gds`` and both SDC files with the inputs that the sign-off run lists in its ``report.json``. A difference or a missing file stops ``make views``, and the run's verdict is printed. The command does not list the crossings file among its inputs, so that file is taken from the checkout. Each view is rebuilt only when the content of its sources or its script changes. The committed views in ``views/csi_capture/`` are release 1.6's, rebuilt by ``make views`` in the ``make signoff`` of the clean-checkout build of ``af5b1ea`` (run port-hold, runs/port-hold.rst); their LEF, SDC files and crossings file are byte for byte release 1.1's, and their timing views and hashes are new. Release 1.3's views are those of ``views/csi_capture_rev1/`` (its abstract equal to release 1.1's), and release 1.1's and 1.0's are those of commits ``fe83bed`` and ``3537699``.

No compressed view is committed (``VIEWS_COMMIT_LIMIT`` is 0): a routed layout, its netlist and its parasitics are rebuilt from the repository, and ``csi_capture.sha256`` keeps the hash of each with a comment that names it. The GDS line of the record is the hash of ``6_final.gds`` with the dates of its library and structures zeroed (``scripts/gds_zero_times.py``); every other byte is the flow's. ASAP7 has one set of extraction rules, so the SS and FF parasitics are equal. In the GDS both SRAM masters are empty cells, because the kit's ``fakeram`` macros have an abstract only.

Abstract
--------

LEF gives a macro's size as a rectangle only, and the ASAP7 technology LEF defines no overlap layer that could carry the outline as a polygon. The abstract therefore has the bounding box (255.96 x 239.76 um since release 1.1, 254.016 x 237.6 um in release 1.0) as its size and shows the L by its obstructions. On every layer up to M7 the obstruction is the upper arm (y from 119.88 um) and the lower right arm (x from 127.98 um), and the notch (127.98 x 119.88 um at the lower left) has no obstruction on any layer. M8 carries only the VDD and VSS straps, which are the supply pins. A placer that reads only the size sees the PHY overlap the block, so the PHY's overlap with the block's box must be allowed at the top.

The pins are those that OpenROAD's ``write_abstract_lef -bloat_occupied_layers`` writes, and the script replaces its obstructions, which cover the whole box. The script then reads the abstract back and fails unless:

* its size is the die's box, and the notch found from the die polygon matches ``OUTLINE_*`` and ``NOTCH_*`` of ``flow/config.mk``,
* no obstruction reaches into the notch, and M1 and M7 are obstructed over the whole L,
* every port has the same shapes as in the database, and every signal pin lies on an edge of the L,
* the supply pins are on M8 alone.

Timing models
-------------

Each model is written by ``write_timing_model`` in an OpenROAD session that loads only its own corner: the kit's LVT, RVT and SLVT views at SS or FF, the typical views of both SRAMs, and signoff's extraction of that corner. With several corners loaded, the fast model gets the slow corner's clock-to-output and hides hold misses at the top. In the route-to-GDS run the clock-to-output of ``out_valid`` is 344 ps in the FF model against 557 ps at SS.

The session reads ``csi_capture.func.sdc`` with ``set_driving_cell`` rewritten to ``[all_inputs -no_clocks]``, because ``write_timing_model`` counts the clock port's driving cell into every arc while the top drives the clock pins from its own trees. With the driving cell on the clock ports, the setup and hold constraints at SS moved by up to 17 and 20 ps. The data inputs keep the BUFx2 driver of the sign-off SDC. The rewritten SDC is kept under ``build/flow/views/work/``. The models carry the SDC's derates, and every figure that passes through an SRAM rests on its typical view and is an estimate. Shift mode has no timing model. The script fails unless the model has a pin for every port and a setup arc at every clock.

The SDC files source the sign-off command's ``/opt/signoff/sdc.tcl`` for ``at_mean_arrival``, so a tool that reads them needs that file at the same path.

PHY pins
--------

``scripts/check_phy_pins.tcl`` compares the PHY's black-box view (``views/phy/``) with the lane pins of the final database, the PHY placed unrotated at the origin of the block's box. It fails unless:

* the PHY's outline equals the notch,
* both sides have the same 152 lane pins, outputs of the PHY and inputs of the block, and the PHY's two Liberty views and its Verilog model name the same pins,
* ports 0 and 1 are on the notch's top inner edge and ports 2 and 3 on its right inner edge, on both sides,
* walking from the notch's upper left corner along the top edge and down the right edge, each side meets its pins in the PHY's order (for each port lane 0 with valid and data 7 to 0, lane 1, byte clock, reset, lane 2, lane 3),
* every block pin is on the same layer and at the same centre as its PHY pin.

``make views`` runs it (``make check-phy-pins`` alone) and stops on a mismatch. On the database of the route-to-GDS run all 152 pins face their PHY pins. ``make check-phy-pins-bad`` spoils a copy of the database with ``tests/cases/phy_pins/swapped_pins.tcl``, which swaps ``rx1_data[3]`` and ``rx1_data[4]`` and moves ``rx2_valid[0]`` onto M5, and fails unless the check reports each line of the case's ``expected_failures.txt``.

Rebuilt views
-------------

``signoff/csi_capture.toml`` names every committed view under ``[[rebuilt]]``, against the one in ``$work/views/csi_capture/``. The sign-off run then fails where a committed view differs from the one built from the run's database. The views are byte-reproducible for the same sources: ``gzip -n`` leaves out the file name and time, the SPEF's date line is blanked, and the abstract and the models carry no date. Two builds from the route-to-GDS run gave equal bytes for every view. The record holds hashes of the uncompressed content, which do not depend on the version of gzip. KLayout writes the time of writing into the stream's library and structure records, and nothing else in it changes between runs: on the fourth closure run's final database, a second ``def2stream.py`` run gave a stream that differed from ``6_final.gds`` in 1,530 bytes, all of them in those dates, and after ``scripts/gds_zero_times.py`` both had the same SHA-256. The view is therefore the stream with those dates zeroed, and a new flow run of the same layout gives the same hash. The script fails on a stream that is cut off or does not start with HEADER and end with ENDLIB; it was seen to fail on the first 100,000 bytes of the GDS and on a text file.

=======================  ===========================================  ==========================================
Variable                 Meaning                                      Default
=======================  ===========================================  ==========================================
``FINAL``                final database                               the flow's ``6_final.odb``
``VIEWS_GDS``            GDS of that database                         the flow's ``6_final.gds``
``SIGNOFF_OUT``          output folder of the sign-off run            ``build/signoff/csi_capture``
``VIEWS_CONSTRAINTS``    folder of the SDC and crossings files        ``constraints``
``VIEWS_BUILD``          built views                                  ``build/flow/views/csi_capture``
``VIEWS_DIR``            committed views                              ``views/csi_capture``
``VIEWS_COMMIT_LIMIT``   largest compressed view committed, bytes     0
``VIEWS_THREADS``        threads of each timing-model session         1
=======================  ===========================================  ==========================================
