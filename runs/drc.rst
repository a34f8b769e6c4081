DRC draws
=========

The sign-off command's DRC check runs the kit's deck on one fifth of the
die's windows, drawn at random for each seed, and notes how many it ran.
The default draw of a whole run covers 69 of the lane's 345 windows and 684
of the top's 3,420. Further draws ran as ``signoff run ... --only drc --seed
N`` with an output folder each, on the GDS of lane-r6 and of top-r9, and
``scripts/drc_windows.py`` placed every window of every draw on the die's
grid and counted the windows that the draws cover together.

.. code-block:: text

   run                       windows    new  judged markers  stock markers
   lane, default                  69     69               0          30580
   lane, seed 101                 69     39               0          31727
   lane, seed 102                 69     27               0          29405
   lane, seed 103                 69     11               0          30793
   lane, seed 104                 69     11               0          31192
   together                      157 of 345 (45.5%)

.. code-block:: text

   run                       windows    new  judged markers  stock markers
   top, default                  684    684               0         615192
   top, seed 101                 684    386               0         615819
   together                     1070 of 3420 (31.3%)

No draw found a judged marker. Each draw's markers in the rules that stock
blocks also break are not judged, and are counted in the last column. The
lane's draws overlap more than independent draws of one fifth would (five
such draws would be expected to cover about two thirds of the windows), so
the draw appears to favour some windows. The top's two cover about what two
independent draws would (36%). The windows that no draw covered were not
checked.
