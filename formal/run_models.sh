#!/usr/bin/env bash
# Model checks of the ring protocol, with every seeded fault required to fail
set -uo pipefail

formal=$(cd "$(dirname "$0")" && pwd)
out=$(dirname "$formal")/build/model
mkdir -p "$out"

for tool in rumur cc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "model: $tool not found (apt-get install -y rumur gcc coreutils)" >&2
    exit 1
  fi
done

# Copy a model with some constants replaced, each of which must occur exactly once
variant() {
  local source=$1 name=$2
  shift 2
  cp "$source" "$out/$name.m" || return 1
  for setting in "$@"; do
    local key=${setting%=*} value=${setting#*=}
    if [ "$(grep -cE "^  $key : [0-9]+;" "$out/$name.m")" != 1 ]; then
      echo "model: constant $key not found once in $source" >&2
      return 1
    fi
    sed -i -E "s/^  $key : [0-9]+;/  $key : $value;/" "$out/$name.m"
  done
}

# Generate, compile and run one model. An empty message means it must pass,
# otherwise it must fail on exactly that property. Further arguments go to rumur.
passed=0
failed=0
summary=$out/summary.txt
printf '%-22s %-8s %-6s %10s %8s\n' model expects result states seconds > "$summary"

check() {
  local name=$1 message=$2
  shift 2
  local log=$out/$name.log result=FAIL states=- seconds=-

  if rumur --threads 4 "$@" --output "$out/$name.c" "$out/$name.m" > "$out/$name.gen.log" 2>&1 \
     && cc -O2 -mcx16 -o "$out/$name" "$out/$name.c" -lpthread >> "$out/$name.gen.log" 2>&1; then
    local start=$SECONDS
    timeout 300 "$out/$name" > "$log" 2>&1
    local status=$?
    seconds=$((SECONDS - start))
    states=$(sed -nE 's/^[[:space:]]*([0-9]+) states, .*/\1/p' "$log" | tail -n 1)
    states=${states:--}

    if [ $status = 124 ]; then
      result=TIMEOUT
    elif [ -z "$message" ]; then
      if [ $status = 0 ] && grep -q "No error found" "$log"; then
        result=PASS
      fi
    elif [ $status != 0 ] && grep -q "error(s) found" "$log" && grep -qF "$message" "$log"; then
      result=CAUGHT
    fi
  else
    result=BUILD
  fi

  local expects=pass
  [ -n "$message" ] && expects=fail
  printf '%-22s %-8s %-6s %10s %8s\n' "$name" "$expects" "$result" "$states" "$seconds" | tee -a "$summary"
  if [ $result = PASS ] || [ $result = CAUGHT ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "model: $name did not give the expected result, see $log" >&2
  fi
}

# Protocol as decided
variant "$formal/ring_messages.m" ring_messages && check ring_messages ""
variant "$formal/ring_pipeline.m" ring_pipeline && check ring_pipeline ""
variant "$formal/ring_pipeline.m" ring_pipeline_16 RING_WORDS=16 FRAME_SLOTS=4 \
  && check ring_pipeline_16 ""

# Seeded faults in the message model
variant "$formal/ring_messages.m" messages_bug1 BUG=1 \
  && check messages_bug1 "commit takes in a word that is not part of a complete record"
variant "$formal/ring_messages.m" messages_bug2 BUG=2 \
  && check messages_bug2 "reservation takes a word that is still in use"
variant "$formal/ring_messages.m" messages_bug3 BUG=3 \
  && check messages_bug3 "drain reads a word that is not committed"
variant "$formal/ring_messages.m" messages_bug4 BUG=4 \
  && check messages_bug4 "frame counted twice"

# Without rumur's own deadlock check, so that the liveness properties have to catch it
variant "$formal/ring_messages.m" messages_bug5 BUG=5 \
  && check messages_bug5 "liveness property" --deadlock-detection off

# Seeded faults in the pipeline model
variant "$formal/ring_pipeline.m" pipeline_bug1 BUG=1 \
  && check pipeline_bug1 "word lost or sent twice"
variant "$formal/ring_pipeline.m" pipeline_bug2 BUG=2 \
  && check pipeline_bug2 "output FIFO overflow"
variant "$formal/ring_pipeline.m" pipeline_bug3 BUG=3 \
  && check pipeline_bug3 "drain idles with committed words and drn_ready held high"
variant "$formal/ring_pipeline.m" pipeline_bug4 BUG=4 \
  && check pipeline_bug4 "drain idles with committed words and drn_ready held high"
variant "$formal/ring_pipeline.m" pipeline_bug5 BUG=5 \
  && check pipeline_bug5 "drain reads a bank that the packer writes in the same cycle"
variant "$formal/ring_pipeline.m" pipeline_bug6 BUG=6 \
  && check pipeline_bug6 "commit takes in a word that is not written"
variant "$formal/ring_pipeline.m" pipeline_bug7 BUG=7 \
  && check pipeline_bug7 "reservation takes a word that is still in use"
variant "$formal/ring_pipeline.m" pipeline_bug8 BUG=8 \
  && check pipeline_bug8 'liveness property "drain empties the committed words with the packer paused"'

echo "model: $passed passed, $failed failed"
[ $failed = 0 ] && [ $passed = 16 ]
