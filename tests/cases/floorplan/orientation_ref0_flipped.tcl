# The north bank turned pins up, into the die edge
set inst [[ord::get_db_block] findInst u_ref0.u_macro]
set location [$inst getLocation]
$inst setPlacementStatus PLACED
$inst setOrient MX
$inst setLocation {*}$location
