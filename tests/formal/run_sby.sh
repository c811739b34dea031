# Sourced by the proof scripts

# sby in a session of its own, ended with every solver in it once sby returns or
# the script is interrupted. sby ends a task's engines on its own, but a
# yosys-smtbmc induction process once outlived a counterexample from the base case.
run_sby() {
  local limit=$1
  local log=$2
  shift 2
  setsid timeout "$limit" sby "$@" > "$log" 2>&1 &
  local session=$!
  trap "pkill -KILL -s $session 2> /dev/null; exit 130" INT TERM
  wait $session || true
  pkill -KILL -s $session 2> /dev/null || true
  trap - INT TERM
}
