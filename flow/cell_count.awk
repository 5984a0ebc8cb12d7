$NF ~ /^(sg13g2_|RM_IHPSG13_)/ && $1 ~ /^[0-9]+$/ {
  total += $1
  if ($NF ~ /^RM_IHPSG13_/) macros += $1
  else if ($NF ~ /^sg13g2_buf_/) buffers += $1
  else if ($NF ~ /^sg13g2_tie/) ties += $1
  else if ($NF ~ /^sg13g2_s?dfr/) flops += $1
  else if ($NF ~ /lgcp/) gates += $1
}
END {
  printf "cells %d\n", total - macros
  printf "buffers %d (removed before placement)\n", buffers
  printf "ties %d\n", ties
  printf "logic cells %d (without buffers and ties)\n", total - macros - buffers - ties
  printf "flip-flops %d\n", flops
  printf "clock gates %d\n", gates
  printf "macros %d\n", macros
}
