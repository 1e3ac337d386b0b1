# -----------------------------------------------------------------------------
# partition_empty_in_gds.tcl  Top GDS written before the partition's GDS
# -----------------------------------------------------------------------------

# The partition's structure is then a bare STRNAME and ENDSTR. The records
# after it are cut to the first ENDSTR, which leaves the stream unreadable
# by a layout tool but is all that the check reads.

# Expect: FAIL  GDS: structure rf_part is empty

set record [structure_record rf_part]
set start  [string first $record $text(gds)]
set body   [expr {$start + [string length $record]}]
set end    [string first "\x00\x04\x07\x00" $text(gds) $body]
set text(gds) [string replace $text(gds) $body [expr {$end - 1}]]
