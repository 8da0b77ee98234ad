# Shared part of the own checks' runners: the failure line, the -work option and a clean work
# folder under build/. A runner sets check and work, sources this file and calls
# runner_start "$@".

fail() {
  echo "$check: FAIL, $1"
  exit 1
}

runner_start() {
  while [ $# -gt 0 ]; do
    case "$1" in
      -work) work=$2; shift 2 ;;
      *) echo "usage: run.sh [-work DIR]" >&2; exit 2 ;;
    esac
  done
  command -v timeout > /dev/null || fail "no timeout command"
  case "$work" in
    build/?*) ;;
    *) fail "the work folder $work is not under build/" ;;
  esac
  rm -rf "$work"
  mkdir -p "$work"
}
