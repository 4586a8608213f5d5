Run revision-open-items: release 1.3's distant capacitance changes and the router's markers
===========================================================================================

Release 1.3 (run confined-eco) left two items open. ``make revision-neighbours`` failed on ten nets whose extracted capacitance changed although they lie 2.1 to 15.2 um from every shape that the change added or took off, and the 200 markers that the router's checker reported in the box of the new wiring, none on a changed net, had not been compared with release 1.1's database. Both were settled on the databases of that build (``/var/cache/csi_capture/build_r13b``, read only) with the repository's scripts at ``ea3c470``, checked out in a separate worktree. The work files are in ``/var/cache/csi_capture/h_items``, and the small scripts named below are in its ``tools/`` folder, outside the repository. Nothing in the design, the flow or the ECO scripts was changed.

Distant capacitance changes
---------------------------

Every extraction below is sign-off's own parasitics script (``signoff/csi_capture/parasitics/SS.tcl`` of the build) copied with only its database and output paths changed, and run as sign-off runs it::

    cd DIR && openroad -no_splash -no_init -threads 1 -exit DIR/SS.tcl

Each took about one minute at 0.55 GB. Release 1.1's final database (``6_final.odb``, SHA-256 ``076f3bd4...``, byte for byte the database that sign-off's export wrote and extracted) was extracted twice. The same database was then passed through the ECO stage's edit and splice path with no net changed (``tools/roundtrip.py``): ``odb.read_db``, ``write_def`` and ``write_db`` as ``eco/revision_edit.py`` does, then ``readDb``, ``write_def`` and ``writeDb`` in a design session as ``eco/revision_splice.py`` does. A second pass did the same and also decoded every net's regular wiring with the DEF's patches and encoded it again with ``eco/revision_wires.py``, as the splice does for the nets that it routes (88,459 nets, leaving the 40 nets that have a non-default rule as they were). Its NETS section is identical to release 1.1's ``6_final.def``. Last, the edit step's DEF was read into a fresh database with the kit's LEFs, as the scratch session reads it (``tools/from_def.py``), and extracted. Release 1.3's final database (``3b6280d8...``) was extracted once.

The two extractions of release 1.1 are identical to sign-off's ``SS.spef`` of release 1.1 apart from the ``*DATE`` line, and so are both round-trip databases. The database read from the DEF numbers its names in another order and gives the same total capacitance for every one of its 88,499 nets. Release 1.3's extraction is identical to sign-off's release 1.3 SPEF apart from the date. The ten nets' wiring is the same, text for text, in both releases' DEF. Sign-off's SS, TT and FF files are identical for each release, so SS stands for every corner.

To find what does move the ten nets, the wiring of the changed nets was taken off copies of both databases (``tools/strip.py``), all eight in release 1.3 and the four of them that exist in release 1.1, and both copies were extracted. Every one of the 88,495 nets then has the same total capacitance in both releases. Release 1.3's database was then extracted eight more times, each time with one changed net's wiring taken off, which gives each changed net's share of a neighbour's capacitance.

Capacitance of the ten nets in fF, from each run's SPEF:

=======================  ========  =======  =======  ==========  ==========  =========  ========  =======  ================
Net                      1.1       1.1      1.1      1.1 edit    1.1 every   1.1 read   1.3       1.3      both, changed
                         sign-off  run 1    run 2    and splice  net         from DEF   sign-off  run 1    nets' wiring off
                                                                 re-encoded
=======================  ========  =======  =======  ==========  ==========  =========  ========  =======  ================
``access_rdata[10]``     10.8175   10.8175  10.8175  10.8175     10.8175     10.8175    10.7205   10.7205  10.8175
``_000651_``             7.1744    7.1744   7.1744   7.1744      7.1744      7.1744     7.1071    7.1071   7.1706
``_000890_``             2.7113    2.7113   2.7113   2.7113      2.7113      2.7113     2.7424    2.7424   2.7113
``access_rdata[29]``     1.6758    1.6758   1.6758   1.6758      1.6758      1.6758     1.6969    1.6969   1.6758
``_002280_``             2.4287    2.4287   2.4287   2.4287      2.4287      2.4287     2.4373    2.4373   2.4287
``_055016_``             7.6402    7.6402   7.6402   7.6402      7.6402      7.6402     7.6435    7.6435   7.6336
``_051658_``             2.8355    2.8355   2.8355   2.8355      2.8355      2.8355     2.8367    2.8367   2.8355
``_066127_``             2.5683    2.5683   2.5683   2.5683      2.5683      2.5683     2.5690    2.5690   2.5683
``scan_en_tree_0_665``   3.7635    3.7635   3.7635   3.7635      3.7635      3.7635     3.7640    3.7640   3.7635
``_038630_``             1.0950    1.0950   1.0950   1.0950      1.0950      1.0950     1.0955    1.0955   1.0950
=======================  ========  =======  =======  ==========  ==========  =========  ========  =======  ================

The change therefore comes neither from the extractor's nondeterminism nor from the DEF round trip. It comes from the changed nets' wiring, and it is repeated exactly on every extraction. Each of the ten moves with one changed net in the leave-one-out extractions, and that net's nearest changed shape lies farther off than the nearest changed shape that ``make revision-neighbours`` found:

=======================  ========  ======================  ===============  ======================================
Net                      1.1 to    Moved by                Share in 1.3     Distance of that net's changed shapes
                         1.3 (fF)                          (fF)             (um)
=======================  ========  ======================  ===============  ======================================
``access_rdata[10]``     -0.0970   ``revision_rdata``      -0.0970          3.07
``_000651_``             -0.0673   ``access_rdata[20]``    -0.0673          10.54
``_000890_``             +0.0310   ``revision_rdata``      +0.0310          26.86
``access_rdata[29]``     +0.0211   ``access_rdata[20]``    +0.0211          5.83
``_002280_``             +0.0086   ``access_rdata[20]``    +0.0086          28.22
``_055016_``             +0.0033   ``access_rdata[20]``    +0.0034          29.94
``_051658_``             +0.0012   ``revision_rdata``      +0.0012          25.57
``_066127_``             +0.0007   ``revision_rdata``      +0.0007          44.93
``scan_en_tree_0_665``   +0.0005   ``access_rdata[20]``    +0.0005          23.89
``_038630_``             +0.0005   ``access_rdata[20]``    +0.0005          20.59
=======================  ========  ======================  ===============  ======================================

``_012347_`` also has a share in ``_000651_`` (+0.0037 fF) and ``_055016_`` (+0.0065 fF), but from wiring that it keeps from release 1.1, where the four changed nets' wiring gives those two nets +0.0038 and +0.0066 fF. Taking off any other changed net moves none of the ten at all.

In each of the ten, the change is in the ground capacitance of one resistor segment, split equally between its two nodes. Every coupling capacitance to every other net is the same in both releases. In the four largest, that segment is a straight M4 run, of 55.1, 30.2, 10.6 and 8.5 um at y = 230.172, 234.972, 230.412 and 234.684 um (``access_rdata[10]``, ``_000651_``, ``_000890_`` and ``access_rdata[29]`` in that order). The nearest shapes of the net that moves each run lie east of the run's end, within 0.3 um of its line, 3.1 to 30 um past the end. They are a new V2 and M2 of ``revision_rdata`` at (200.745, 230.355) um, on its way up to the held flop, and the M2 and V2 of ``access_rdata[20]`` taken off and added at the output of its driver ``_089566_``, at (200.74, 234.98) um. For comparison, the extraction rules' lateral coupling on M4 ends at 0.24 um. So the new wiring is the cause, but what it changes is not a coupling that the rules give. The change comes from how OpenRCX treats the context of a straight run along its line. That code path was not traced.

With this extractor, distance alone cannot tell a neighbour from a net that the change cannot have touched, so ``scripts/revision_neighbours.py`` fails on correct wiring. A check that would hold is the one above: both releases extracted with the changed nets' wiring taken off must agree net for net (0 of 88,495 differ here). That check is not yet in the script.

Router markers over the new wiring
----------------------------------

The splice runs the router's checker in its own session after ``set_thread_count`` and with a gcell grid, as ``drt::check_drc -box {97368 197064 234321 238566} -output_file ... -marker_name revision``. The box is the new wiring's with 3 um round it, 97.368, 197.064 to 234.321, 238.566 um, and it is read from ``6_1_fill_drc.json`` of the ECO's results. The same call over the same box was run on a copy of release 1.1's final database (``tools/check_box.py``) on 4 threads, where the stage used 8. It took 3 min 41 s at a peak of 21.0 GB::

    openroad -threads 4 -python -exit tools/check_box.py base.odb drc/base_box.rpt 4 97368 197064 234321 238566
    router's check over [97.368, 197.064, 234.321, 238.566] um: 200 markers, 216 s

The markers were then compared one by one with the stage's last round (``6_1_fill_drc.rpt`` of attempt 2, round 3, on release 1.3's database), by type, sources, layer and box. All 200 are the same, and neither report has a marker that the other lacks. They are release 1.1's own, and the change added and removed none:

=========================  =====  =====  =====  =====
Marker                     M2     M3     M4     M5
=========================  =====  =====  =====  =====
Lef58EolKeepOut            74     47     6      3
Metal Spacing              17     10
Corner Spacing             5      16     3
Lef58SpacingEndOfLine      5      5      2      1
Min Width                         6
=========================  =====  =====  =====  =====

Every one of the 200 lies within 36 nm of a line of a 3.99 um grid from the die's origin (seven gcells of 0.57 um). On the same grid shifted by half its pitch, only 4 do. This matches the false markers at the checker's tile edges that sign-off's routing rules describe, although the tile size was inferred from the markers and not read from the tool.

Outputs
-------

=================================================  ==============================================================================
Run                                                Folder in ``/var/cache/csi_capture/h_items``
=================================================  ==============================================================================
release 1.1, extractions 1 and 2                   ``base_x1``, ``base_x2``
edit and splice path, every net re-encoded         ``rt`` (databases), ``rt_plain_x1``, ``rt_all_x1``
read from the DEF                                  ``rt/from_def.odb``, ``from_def_x1``
release 1.3                                        ``rev1_x1``
changed nets' wiring taken off                     ``base_no8_x1``, ``rev1_no8_x1``
one changed net taken off (1 to 8)                 ``rev1_minus1_x1`` to ``rev1_minus8_x1``, ``strip/leave_one.txt``
shares and distances                               ``by_net.txt``
router's check                                     ``drc/base_box.rpt``, ``drc/base_box.json``, ``drc/stage_round3.rpt``
=================================================  ==============================================================================

Each extraction folder holds the script (``SS.tcl``), its log, ``SS.raw`` and the time and memory report (``SS.time``).

Not checked
-----------

* The OpenRCX code that reaches along an M4 run's line was not read, and the pattern above was measured on the four largest changes only. Only whole nets were taken off, so the shapes named above are the nearest ones on the run's line, not shapes shown one by one to cause the change.
* ``make revision-neighbours`` was not run again, and it still fails on release 1.3. Its script was not changed.
* The router's check was not run again on release 1.3's database with 4 threads. The comparison rests on the stage's own report at 8 threads, and the two reports agree marker for marker.
* The router's check covered only the box. The whole die was not checked with it.
* The check's session peaked at 21.0 GB on its own. A leave-one-out extraction that ran beside it was stopped and run again afterwards.
