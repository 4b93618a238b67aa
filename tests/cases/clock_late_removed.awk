# Bad case of the clock report: the late read branch's delay buffers taken
# out. Every late read register, and every late read lead, loses the late
# registers' lag behind the mean of the others in its scene.
# Run as: awk -f clock_late_removed.awk TABLE TABLE
FNR == NR {
  if ($0 !~ /^#/ && NF == 5) {
    key = $1 " " $2
    if ($3 == "register" || $3 == "gated") { sum[key] += $5; count[key]++ }
    if ($3 == "late") { late_sum[key] += $5; late_count[key]++ }
  }
  next
}
FNR == 1 {
  for (key in late_count) {
    lag[key] = late_sum[key] / late_count[key] - sum[key] / count[key]
  }
}
$0 !~ /^#/ && NF == 5 && ($3 == "late" || $3 == "lateread") {
  $5 = sprintf("%.4f", $5 - lag[$1 " " $2])
}
{ print }
