#!/bin/bash
# Team tools on the machine

# Report each missing tool; they come with the machine image and cannot be installed here
missing=()
for command in gatesyn laypnr poppy eqcheck openroad sta signoff; do
  command -v "$command" > /dev/null || missing+=("$command")
done
if [ ${#missing[@]} -gt 0 ]; then
  echo "ci: FAIL not installed: ${missing[*]}"
  exit 1
fi
echo "ci: tools found"
