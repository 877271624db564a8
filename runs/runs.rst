Runs
====

Every run that reached placement or later. WNS and TNS are setup at the slow
corner (SS, 0.63 V, 100 C) with 27 ps uncertainty and 5% OCV; before the clock
tree the clock is ideal and hold is not judged. Overflow is global routing's.
Cells are placed standard cells without taps, end caps and SRAMs.

==============================  =========  ========  ========  ========  ========  =====  ======  ===========  ==========
run                             commit     stage     WNS (ps)  TNS (ns)  hold (ps) ovfl   DRC     cells        area (um2)
==============================  =========  ========  ========  ========  ========  =====  ======  ===========  ==========
slice, 8 entries, first         3f4f7df    place     -64.1     -35.8     n/a       0      n/a     41,312       n/a
slice, 8 entries, link regions  3cce5bd    place     -22.2     -7.4      n/a       0      n/a     41,312       n/a
slice, 8 entries, final2        3066010    place     -26.5     -10.2     n/a       0      n/a     41,568       n/a
slice, 4 entries, 162 x 243     3193d07    place     +24.1     0.0       n/a       0       n/a     31,408       17,986
==============================  =========  ========  ========  ========  ========  =====  ======  ===========  ==========

Records:

- ``msc_slice_place.rst``: first slice placements, the link register banks
  and the cell count that set ``MISS_ENTRIES``.
