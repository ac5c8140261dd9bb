source flow/common/scan_stitch.tcl
