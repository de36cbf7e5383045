#!/bin/sh
# every tool of the machine that the build calls; the project does not install these
status=0
for tool in gatesyn laypnr eqcheck poppy signoff verilator; do
    command -v "$tool" > /dev/null || { echo "missing tool: $tool"; status=1; }
done
exit $status
