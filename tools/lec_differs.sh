#!/bin/sh
"$@"
status=$?
if [ $status -eq 1 ]; then
  echo "lec_differs: eqcheck found the expected difference (exit 1)"
  exit 0
fi
echo "lec_differs: eqcheck ended with exit $status where a difference was expected"
exit 1
