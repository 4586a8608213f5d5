import io
import sys
from pathlib import Path

import docutils.core

failures = 0
for path in sorted(Path(sys.argv[1]).glob("*.rst")):
    messages = io.StringIO()
    docutils.core.publish_doctree(path.read_text(), source_path=str(path),
                                  settings_overrides={"warning_stream": messages, "report_level": 2})
    if messages.getvalue():
        failures += 1
        print(messages.getvalue().rstrip())
    else:
        print(f"{path}: ok")
sys.exit(1 if failures else 0)
