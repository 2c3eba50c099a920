set -euo pipefail
cd "$(dirname "$0")/../.."
work=$(mktemp -d)
trap '[ -n "${KEEP:-}" ] || rm -rf "$work"' EXIT

# RTL of the top with the memory models, in the order of design.json
design_sources() {
  echo "rtl/models/*.sv $(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")"
}
