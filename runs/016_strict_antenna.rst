.. ---------------------------------------------------------------------------
.. 016_strict_antenna.rst
.. Strict antenna check of the merged top GDS
.. ---------------------------------------------------------------------------

==============================================
Run 016: strict antenna check of the top
==============================================

Each level's router checks a net that crosses a tile edge in two parts: the
tile's own wires in the tile, and the top's wires against the areas that the
tile's abstract gives at its pins. Neither sees the net whole. The kit's antenna deck
counts a gate as protected once any diode shares its net, even where only a
higher metal joins them. ``make antenna-check`` therefore derives a strict
copy of that deck at run time, in which a diode protects a gate on a layer
only once the layers up to it connect them. It runs the copy with KLayout on
the merged top GDS and judges the report with ``flow/check_antenna.py``. The
deck gives each reported gate its ratios as values, so no other source of
ratios was needed.

The merged top GDS was that of the last full build. The route stage of the
top was run again with the tile pin diodes moved into
``flow/scripts/block_diodes.tcl`` and wrote the same DEF byte for byte, with
the same 733 diodes, so the GDS checked is the top as it stands.

Results
=======

A ratio up to 220 against the limit of 200 may stand. Nothing was reported,
so nothing stands. The target ended::

    Items 0, gates 0, standing 0 (ratio up to 220 against 200), failing 0, unparsed 0
    Antenna check passed

To see how close the gates come to the limit, a scratch copy of the strict
deck with the metal limit lowered to 50 was run on three layouts. The first
is the top as it stands. The second is the same top routed again without the
tile pin diodes. The third puts a diode beside each gate that a tile input
port drives inside the tile, 109 in all, before the tile's global route, and
rebuilds the tile and then the top from its floorplan. That tile was built
from the committed flow scripts and differs from the one in the last full
build throughout, so only the rows about the tile edges compare across all
three. Gates are counted as transistor gate polygons, two for most input
pins. The first and last rows come from the target itself, the others from
the copy at 50.

=============================================  ===========  ===========  ===========
Strict check                                   Top as it    Without      With tile
                                               stands       pin diodes   port diodes
=============================================  ===========  ===========  ===========
Items over 200                                 0            0            0
Gates over 50                                  2,860        2,848        2,726
Worst gate, tile-internal net                  199.95       199.95       198.19
Worst gate, top net                            197.92       198.54       199.69
Worst gate behind a tile input, in the tile    193.36       192.66       under 50
Worst top gate behind a tile output            167.54       195.87       160.87
Time of the check at the limit of 200          7 min 46 s   8 min 12 s   8 min 31 s
=============================================  ===========  ===========  ===========

The tile pin diodes protect the top gates behind tile outputs. Without them,
110 such gate polygons read over 50 and the worst, behind ``stat_out_data``
of ``u_tile2``, read 195.87. With them 4 remain over 50, the worst at 167.54
behind ``stat_out_valid`` of ``u_tile2``. They do not protect the gates
behind tile inputs inside the tile, which are the hold delay cells on
``stat_in_data`` of the statistics chain. The worst, on
``stat_in_data[33]`` in ``u_tile3``, reads below 50 in a check of the tile
alone (4 min 9 s) and 193.36 in the top, because the top's wire reaches it
before the top's diode joins. The worst gate overall, 199.95 on
``g_channel[2].u_channel.capture_data[14]``, lies on a net inside the tile
and reads the same in the tile alone.

The diodes inside the tile took every gate behind a tile input below 50. On
that layout the router read +0.08 ns of setup and +0.07 ns of hold in the
tile and left no routing violations, but no sign-off was run on it. Since no
gate reaches the limit in the top as it stands, the tile was left without
them. The margin is small on nets that cross no tile edge, where the worst
gates read 197.92 at the top and 199.95 in the tile.

The check's time is that of one core, since the deck evaluates its nets on a
single thread whatever the thread count. It peaked at 2.1 GB. A repeat of the
target on the top as it stands, with the final scripts, passed again in
9 min 8 s.

Checks of the check
===================

``make antenna-check-fails`` runs the verdict on three hand-made reports. The
first holds a gate at 212.4 that stands and one at 263.0 that fails, the
second is cut off inside an item, and the third has no categories. The
verdict failed each of them. The first run of the target gave KLayout a
relative report path, which KLayout opens beside the layout. It could not
write the report, logged an error and still exited with 0, and the verdict
failed on the missing report. The target now passes absolute paths and also
fails on an error in the log.
