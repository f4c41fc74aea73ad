# ============================================================================
# abstract_keepout_closed.awk : top abstract obstructed over its keep-out
# ============================================================================
# M1 to M7 in the OBS section get one rectangle of the whole outline, as the
# abstract had before the keep-out was cut out of it.

$1 == "SIZE" && !width { width = $2; height = $4 }

$1 == "OBS" { inside = 1 }
inside && $1 == "END" { inside = 0 }

inside && $1 == "LAYER" {
  closing = ($2 ~ /^M[1-7]$/)
  print
  if (closing) printf "     RECT  0 0 %s %s ;\n", width, height
  next
}
inside && closing && $1 == "RECT" { next }

{ print }
