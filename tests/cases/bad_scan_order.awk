# Derives a chain description with a wrong order from a good one: the flops at stages
# 100 and 101 of chain 4 trade places, while lengths and parities stay right.
$1 == 4 && $2 == 100 && $3 == "flop" {
  held = $0
  next
}
$1 == 4 && $2 == 101 && $3 == "flop" {
  split(held, earlier, " ")
  print $1, 100, $3, $4, $5
  print earlier[1], 101, earlier[3], earlier[4], earlier[5]
  swapped = 1
  next
}
{
  print
}
END {
  if (!swapped) {
    print "bad_scan_order: chain 4 has no stages 100 and 101" > "/dev/stderr"
    exit 1
  }
}
