# Drops the routed wire of the net on u_lane0's upd_data[0] pin and keeps the rest of the DEF.
/^ *- / { inside = index($0, "( u_lane0 upd_data[0] )") > 0 }
inside && /^ *(\+ ROUTED|NEW) / {
  if ($0 ~ /; *$/) print "      ;"
  next
}
{ print }
