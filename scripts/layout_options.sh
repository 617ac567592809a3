# Options of the checks that time the layout, sourced by their scripts:
# [--spef FILE] [--tree] [--extra-sdc FILE] [--out DIR] DEF
# A SPEF name may hold {corner}, which each corner replaces with its own name.
# An extra SDC file is read after the mode's constraints.

export CHECK_SPEF=""
export CHECK_TREE=0
export CHECK_EXTRA_SDC=""
while [ $# -gt 0 ]; do
  case $1 in
    --spef) CHECK_SPEF=$2; shift 2 ;;
    --extra-sdc) CHECK_EXTRA_SDC=$2; shift 2 ;;
    --tree) CHECK_TREE=1; shift ;;
    --out) out=$2; shift 2 ;;
    -*) echo "unknown option $1" >&2; exit 2 ;;
    *) break ;;
  esac
done
if [ $# -ne 1 ]; then
  echo "usage: $0 [--spef FILE] [--tree] [--extra-sdc FILE] [--out DIR] DEF" >&2
  exit 2
fi
export CHECK_DEF=$1
