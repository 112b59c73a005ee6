#!/usr/bin/env python3
# ============================================================================
# expect_failure.py
# Runs a check on a damaged input and wants it to fail
# ============================================================================

import subprocess
import sys


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: expect_failure.py MESSAGE -- COMMAND...")
    message = sys.argv[1]
    command = sys.argv[3:]
    result = subprocess.run(command, capture_output=True, text=True, timeout=1800)
    output = result.stdout + result.stderr
    if result.returncode == 0:
        print("expect_failure: FAIL, the check passed: %s" % " ".join(command))
        return 1
    if message not in output:
        print(output[-3000:])
        print("expect_failure: FAIL, exit %d without '%s'" % (result.returncode, message))
        return 1
    print("expect_failure: PASS, failed with '%s'" % message)
    return 0


if __name__ == "__main__":
    sys.exit(main())
