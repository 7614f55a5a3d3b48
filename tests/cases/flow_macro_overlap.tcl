# the second store bank is moved onto the first
set banks [lsort -command by_name [macro_instances $store_bank_master]]
set first [lindex $banks 0]
set second [lindex $banks 1]
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
$second setPlacementStatus FIRM
