# Before global placement of the slice: shared tie cells, then the
# writeback register's rows
source [file join [file dirname [info script]] tie_share.tcl]
source [file join [file dirname [info script]] slice_writeback.tcl]
