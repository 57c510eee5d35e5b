# Slice timing views

`fsr_slice_slow.lib`, `fsr_slice_typical.lib` and `fsr_slice_fast.lib` are generated files. `make
slice-views` writes them from the signed-off slice database with `flow/scripts/slice_views.tcl`, one
corner per OpenROAD session, and they are copied here unchanged. The slice's sign-off run compares
them with the ones that a rebuild writes (its `rebuilt` check), so that a clean rebuild is seen to
give the same slice. Copy the new files here whenever the slice layout changes.
