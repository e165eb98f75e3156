#!/usr/bin/env bash
# ===========================================================================
# equiv.sh - eqcheck of a level's netlist against its RTL
# ===========================================================================
set -euo pipefail

# ---------------------------------------------------------------------------
# Arguments
# ---------------------------------------------------------------------------

# key=value words: top, netlist, filelist, stages, work, threads, wall, and
# repeated clock, lib, macro_lib, blackbox, param, remove_port, constant,
# bypass
top="" netlist="" filelist="" stages="" work="" threads=4 wall=3600
clocks=() libs=() macro_libs=() blackboxes=() params=() removed=() constants=() bypassed=()
for word in "$@"; do
    key=${word%%=*}
    value=${word#*=}
    case $key in
        top)         top=$value ;;
        netlist)     netlist=$value ;;
        filelist)    filelist=$value ;;
        stages)      stages=$value ;;
        work)        work=$value ;;
        threads)     threads=$value ;;
        wall)        wall=$value ;;
        clock)       clocks+=("$value") ;;
        lib)         libs+=("$value") ;;
        macro_lib)   macro_libs+=("$value") ;;
        blackbox)    blackboxes+=("$value") ;;
        param)       params+=("$value") ;;
        remove_port) removed+=("$value") ;;
        constant)    constants+=("$value") ;;
        bypass)      bypassed+=("$value") ;;
        *) echo "equiv.sh: unknown argument $word" >&2; exit 2 ;;
    esac
done
for name in top netlist filelist work; do
    if [ -z "${!name}" ]; then
        echo "equiv.sh: $name= is missing" >&2
        exit 2
    fi
done
for file in "$netlist" "$filelist"; do
    if [ ! -f "$file" ]; then
        echo "equiv.sh: $file not found" >&2
        exit 2
    fi
done

# ---------------------------------------------------------------------------
# Work folder
# ---------------------------------------------------------------------------

# eqcheck refuses paths through a link and inputs in its own folder: work in
# the real folder, with every input one folder below.
root=$(pwd)
mkdir -p "$work"
work=$(realpath "$work")
rm -rf "$work/in" "$work/equiv.log" "$work/equiv.json" "$work/job.yaml"
mkdir -p "$work/in"

mapfile -t sources < <(grep -v '^\s*\(#\|$\)' "$filelist")
all_libs=("${libs[@]}" "${macro_libs[@]}")

# ---------------------------------------------------------------------------
# Reference
# ---------------------------------------------------------------------------

ref_options=(--top "$top" -o "$work/in/ref.v" --findings "$work/in/ref.findings")
for lib in "${all_libs[@]}"; do ref_options+=(--lib "$lib"); done
for box in "${blackboxes[@]}"; do ref_options+=(--blackbox "$box"); done
for param in "${params[@]}"; do ref_options+=(-G "$param"); done
for port in "${removed[@]}"; do ref_options+=(--remove-port "$port"); done

TMPDIR=/tmp gatesyn ref "${ref_options[@]}" "${sources[@]}" > "$work/ref.log" 2>&1 || {
    tail -20 "$work/ref.log"
    echo "equiv.sh: reference not written" >&2
    exit 2
}
touch "$work/in/ref.v.boxes"

# ---------------------------------------------------------------------------
# Netlist
# ---------------------------------------------------------------------------

# Scan outputs are stitched in layout and absent from the reference, so the
# copy turns them into plain wires. The chain inputs' lockup latches (bypass,
# instance patterns) become wires from D to Q. Each must feed one scan_in pin
# of a partition alone, so that only the shift path passes it.
python3 - "$netlist" "$work/in/net.v" "$top" "${#bypassed[@]}" "${bypassed[@]}" "${removed[@]}" <<'EOF'
import fnmatch, re, sys

source, target, top, count, *rest = sys.argv[1:]
bypassed, ports = rest[:int(count)], rest[int(count):]
text = open(source).read()
start = re.search(r'\bmodule\s+%s\s*\(' % re.escape(top), text)
if not start:
    sys.exit(f"equiv.sh: module {top} not in {source}")
end = text.index("endmodule", start.end())
body = text[start.start():end]
cells = list(re.finditer(r'^\s*(\w+)\s+(\w+)\s*\(((?:\s*\.\w+\([^()]*\)\s*,?)*)\s*\);', body, re.M))
pins_of = {cell.group(2): dict(re.findall(r'\.(\w+)\(\s*([^()]*?)\s*\)', cell.group(3))) for cell in cells}
loads = {}
for cell in cells:
    for pin, connection in pins_of[cell.group(2)].items():
        if pin not in ("Y", "Q", "QN") or cell.group(1).startswith("fgs_"):
            for net in re.findall(r'\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?', connection):
                loads.setdefault(net, []).append((cell, pin))
edits = []
for pattern in bypassed:
    found = 0
    for cell in cells:
        if not fnmatch.fnmatchcase(cell.group(2), pattern):
            continue
        pins = pins_of[cell.group(2)]
        if set(pins) != {"D", "Q", "CLK"}:
            sys.exit(f"equiv.sh: {cell.group(2)} ({cell.group(1)}) is not a latch with D, Q and CLK")
        # Through the buffers that hold repair may add, to one scan_in pin
        net, reached = pins["Q"], None
        for step in range(64):
            users = loads.get(net, [])
            if len(users) != 1:
                break
            user, pin = users[0]
            if re.match(r'(BUF|HB)', user.group(1)) and pin == "A":
                net = pins_of[user.group(2)].get("Y")
                continue
            reached = pin
            break
        if reached != "scan_in":
            sys.exit(f"equiv.sh: {cell.group(2)} must drive one partition scan_in pin alone")
        edits.append((cell.start(), cell.end(), f"\n assign {pins['Q']} = {pins['D']};"))
        found += 1
    if not found:
        sys.exit(f"equiv.sh: no instance matches bypass={pattern}")
    print(f"equiv.sh: {found} instances of {pattern} taken as wires from D to Q")
for begin, finish, line in sorted(edits, reverse=True):
    body = body[:begin] + line + body[finish:]
for port in ports:
    name = re.escape(port)
    body, count = re.subn(r',\s*%s\s*(?=[,)])' % name, '', body, count=1)
    if not count:
        body, count = re.subn(r'\(\s*%s\s*,\s*' % name, '(', body, count=1)
    body = re.sub(r'\boutput(\s*(\[[^\]]*\])?\s*%s\s*;)' % name, r'wire\1', body)
    if not count:
        sys.exit(f"equiv.sh: port {port} not in {top}")
open(target, "w").write(text[:start.start()] + body + text[end:])
EOF

if [ -n "$stages" ] && [ -d "$stages" ]; then
    cp -r "$stages" "$work/in/st"
fi

# ---------------------------------------------------------------------------
# Job
# ---------------------------------------------------------------------------

quoted() { local item out=""; for item in "$@"; do out+="${out:+, }'$item'"; done; echo "$out"; }

golden_x=free
if grep -qE '^(x|undriven|full_case|parallel_case)\b' "$work/in/ref.findings" 2>/dev/null; then
    golden_x=dont_care
fi

{
    echo "input_paths:"
    echo "  - ['in/ref.v', 'in/ref.v.boxes']"
    echo "  - ['in/net.v', 'in/ref.v.boxes']"
    echo "verilog_design1_top: '$top'"
    echo "verilog_design2_top: '$top'"
    echo "liberty_files: [$(quoted "${all_libs[@]}")]"
    echo "mode: replace"
    echo "golden_x: $golden_x"
    echo "coarse_cells: true"
    echo "clock: [$(quoted "${clocks[@]}")]"
    if [ "${#clocks[@]}" -gt 1 ]; then
        # several clocks: glitches and crossings are left to the sign-off
        echo "control_rule: off"
    fi
    if [ "${#constants[@]}" -gt 0 ]; then
        pairs=""
        for pair in "${constants[@]}"; do pairs+="${pairs:+, }${pair%%=*}: ${pair#*=}"; done
        echo "constants: {$pairs}"
    fi
    if grep -qE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*ASAP7' "$work/in/net.v"; then
        echo "ignored_cells: [$(grep -oE '\b(TAPCELL|FILLER|DECAP)[A-Za-z0-9_]*ASAP7_75t_[A-Z]+' "$work/in/net.v" | sort -u | paste -sd, - | sed "s/[^,]*/'&'/g; s/,/, /g")]"
    fi
    if [ -d "$work/in/st" ]; then
        echo "hints: ['in/st']"
    fi
    echo "threads: $threads"
    echo "budget_wall_s: $wall"
    echo "report_json: equiv.json"
    echo "log_file: equiv.log"
} > "$work/job.yaml"

# ---------------------------------------------------------------------------
# Proof
# ---------------------------------------------------------------------------

# Only exit 0 is a pass: 2 is no answer, which can hide a real fault.
cd "$work"
status=0
eqcheck --config job.yaml > run.log 2>&1 || status=$?
tail -5 run.log
cd "$root"
if [ "$status" -ne 0 ]; then
    echo "equiv.sh: $top not proved equal (eqcheck exit $status), see $work/run.log" >&2
    exit 1
fi
echo "equiv.sh: $top proved equal to its RTL"
