#!/bin/bash
# Murphi model runner
#
# run.sh MODEL.m [NAME=VALUE ...]
# Builds the verifier with rumur and gcc in $MODEL_BUILD and runs it for at
# most $MODEL_SECONDS. A NAME=VALUE pair replaces a constant of the model, so
# a rejected design rule can be shown to fail. Exits 0 only on "No error found".

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
model=$1
shift
name=$(basename "$model" .m)
build=${MODEL_BUILD:-$root/build/swap/murphi}
seconds=${MODEL_SECONDS:-300}
threads=${MODEL_THREADS:-2}

for tool in rumur gcc python3; do
  if ! command -v $tool > /dev/null; then
    echo "MODEL FAIL $name: $tool not found"
    exit 1
  fi
done

# Compare the tile timing typed into the model with sic_pkg
python3 - "$root/rtl/sic_pkg.sv" "$model" <<'EOF'
import re
import sys

values = {}
for line in open(sys.argv[1]):
    match = re.match(r'\s*localparam\s+int\s+(\w+)\s*=\s*([^;]+);', line)
    if match:
        expression = match.group(2).replace('/', '//')
        values[match.group(1)] = eval(expression, {}, dict(values))

pairs = {'READ_OFFSET': 'STATE_READ_OFFSET', 'WRITE_OFFSET': 'STATE_WRITE_OFFSET',
         'ADMIT_TO_TILE': 'ADMIT_TO_TILE', 'RING_HOP': 'RING_HOP_CYCLES'}
text = open(sys.argv[2]).read()
for constant, package_name in pairs.items():
    match = re.search(r'^\s*%s:\s*(-?\d+);' % constant, text, re.M)
    if match and int(match.group(1)) != values[package_name]:
        print('MODEL FAIL %s is %s in the model and %d in sic_pkg'
              % (constant, match.group(1), values[package_name]))
        sys.exit(1)
for name in ('DIAGONAL_READ_OFFSET', 'DIAGONAL_WRITE_OFFSET', 'RING_SWAP_OFFSET'):
    base = {'DIAGONAL_READ_OFFSET': 'STATE_READ_OFFSET',
            'DIAGONAL_WRITE_OFFSET': 'STATE_WRITE_OFFSET'}.get(name)
    expected = values[base] if base else 0
    if values.get(name, expected) != expected:
        print('MODEL FAIL the models assume %s = %d, sic_pkg has %d'
              % (name, expected, values[name]))
        sys.exit(1)
EOF

# Copy the model and apply the overrides
mkdir -p "$build"
work="$build/$name"
cp "$model" "$work.m"
for pair in "$@"; do
  constant=${pair%%=*}
  value=${pair#*=}
  if ! grep -q "^  $constant: " "$work.m"; then
    echo "MODEL FAIL $name: no constant $constant"
    exit 1
  fi
  sed -i "s/^  $constant: .*;/  $constant: $value;/" "$work.m"
  echo "model $name: $constant = $value"
done

# Generate and compile the verifier
echo "model $name: generating the verifier"
rumur --threads "$threads" --deadlock-detection off --set-capacity 2000000000 \
  --output "$work.c" "$work.m"
echo "model $name: compiling"
gcc -O2 -mcx16 -o "$work" "$work.c" -lpthread

# Run it
echo "model $name: checking, at most $seconds s"
status=0
timeout "$seconds" stdbuf -oL "$work" > "$work.log" 2>&1 || status=$?
grep -a -A3 "^State Space Explored" "$work.log" | sed -n 3p | sed "s/^\s*/model $name: /"
if [ $status -eq 124 ]; then
  echo "MODEL FAIL $name: time-out after $seconds s"
  exit 1
fi
if ! grep -aq "No error found" "$work.log"; then
  grep -a -A2 "error trace for the error" "$work.log" | sed -n 3p | sed "s/^\s*/model $name: /"
  echo "MODEL FAIL $name: see $work.log"
  exit 1
fi
echo "MODEL PASS $name"
