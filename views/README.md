<!-- ----------------------------------------------------------------------------
README.md : hand-off views of both revisions
----------------------------------------------------------------------------- -->

# Hand-off views

The files in `base/` and `final/` are generated files. `make views` wrote
those in `base/` in flow run 29 (`make signoff` of commit 7fb36c4 from a
clean clone, the RTL with the quiesce, AR and beat repairs), and those in
`final/` in flow run 30 (`make signoff` of commit 2580d2d from a clean
clone; its base block is the same as run 29's). Each comes
from its revision's routed block, with `abstract.tcl` for the abstract LEF
and `timing_view.tcl` for the SS, TT and FF Liberty models, one corner a
session. They are committed unchanged, and each revision's sign-off
configuration holds them equal to the views that every later `make
signoff` builds (LEF exactly, Liberty within 1% or 0.5 ps). Rebuild them
with `make views` and `make views VIEWS_REVISION=final`, and copy them here
only from a `make signoff` run.

`abstract.tcl` cuts the obstructions of OpenROAD's abstract back to the
routed die polygon and writes that polygon on layer `OVERLAP`, and
`read_abstract.tcl` reads the abstract back for `check_views.py`, which
compares its outline with the routed block's. `make notch-placement` places
the abstract beside a block in its notch in OpenROAD.

`timing_view.tcl` writes two models a corner: `slider_ioat_<corner>.lib`
with the late paths and `slider_ioat_<corner>_early.lib` with the early
paths, which a hub reads as its min library. Both are committed, and the
sign-off configurations' `slider_ioat_*.lib` pattern takes both.

`block_slacks.tcl` and `check_models.tcl` check the models against the
routed block in `make views`, and `check_views.py` checks that every view
was written whole.

The GDS, netlist, SPEF and SDC views are built under `build/views/` and
are not committed. The Slider-IOAT integration notes, section 8, describe
every view, and section 2 the abstract's outline.
