Metal fill on run 9's layout
============================

Run 9's filled GDS failed sign-off's DRC on density: Metal2, Metal3 and
Metal4 under the 35 % global density (M2.j, M3.j, M4.j), and Metal2 and
Metal3 under 25 % in 9 and 4 windows of 800 um (M2Fil.h, M3Fil.h). The old
fill placed fixed squares that stopped short in the routed areas.

The GDS stage (``flow/gds.py``, e4af6b9 and 641d880) now cuts Metal1 to
Metal5 fill from each layer's free area on a grid of 5 um squares, keeps
0.45 um from drawn metal, drops pieces narrower than 1 um or closer than the
fill spacing, fills only Metal5 over the SRAMs and nothing in the fuse
keep-out, and prints the global density and the lowest and highest 800 um
window per layer, failing on a miss. Its density report was seen to fail on
a fill limited to 9 tiles.

On run 9's final DEF (8 workers, 275 s):

.. code-block:: text

   layer       global   min   max  lowest highest   min   max
   Activ         37.0  35.0  55.0    28.1    40.3  25.0  65.0
   GatPoly       24.0  15.0     -    19.7    30.5     -     -
   Metal1        39.7  35.0  60.0    29.7    43.6  25.0  75.0
   Metal2        37.3  35.0  60.0    28.5    54.0  25.0  75.0
   Metal3        38.8  35.0  60.0    31.0    53.9  25.0  75.0
   Metal4        44.4  35.0  60.0    36.9    54.2  25.0  75.0
   Metal5        36.9  35.0  60.0    26.2    42.9  25.0  75.0
   TopMetal1     37.9  25.0  70.0    27.1    40.4     -     -
   TopMetal2     39.5  25.0  70.0    28.2    42.2     -     -

Sign-off's DRC on that GDS with run 9's final database (``signoff run
--only drc``, 6 threads, 4,461 s against run 9's 6,502 s on 12 threads
beside the other checks):

.. code-block:: text

   OPEN  drc          3 of 8 items passed, 4461 s
           fail rule/M2.b: 57   fail rule/M3.b: 10   fail rule/M4.b: 23
           fail rule/M5.a: 2    fail rule/M5.b: 8

Every density and fill item passes, and the two fill-spacing items of run 9
(M2Fil.b, M4Fil.b) are gone. The 100 markers left are run 9's routing
markers, at the same places as before. Metal5 has the thinnest margin
(26.2 % against 25 % in its lowest window).
