"""List every file of the hand-off with its sha256, in the form that sha256sum -c reads."""

import argparse
import hashlib
import os
import subprocess
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, 'rb') as stream:
        for block in iter(lambda: stream.read(1 << 20), b''):
            digest.update(block)
    return digest.hexdigest()


def git(*arguments):
    result = subprocess.run(['git', *arguments], capture_output=True, text=True)
    if result.returncode != 0:
        sys.exit('handoff_manifest: git %s failed: %s' % (' '.join(arguments), result.stderr.strip()))
    return result.stdout


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument('root', help='hand-off folder')
    parser.add_argument('--skip', action='append', default=[], help='folder of the root to leave out')
    arguments = parser.parse_args()

    files = []
    for folder, subfolders, names in os.walk(arguments.root):
        if folder == arguments.root:
            subfolders[:] = [name for name in subfolders if name not in arguments.skip]
        for name in names:
            path = os.path.join(folder, name)
            relative = os.path.relpath(path, arguments.root)
            if relative.startswith('MANIFEST') or relative.endswith('.tmp'):
                continue
            files.append(relative)
    if not files:
        sys.exit('handoff_manifest: no file in %s' % arguments.root)

    commit = git('rev-parse', 'HEAD').strip()
    changed = git('status', '--porcelain', '--untracked-files=normal').splitlines()
    print('# gathered at commit %s' % commit)
    if changed:
        print('# work tree dirty, %d paths differ from the commit:' % len(changed))
        for line in changed:
            print('#   %s' % line)
    else:
        print('# work tree clean')
    for relative in sorted(files):
        print('%s  %s' % (sha256(os.path.join(arguments.root, relative)), relative))


if __name__ == '__main__':
    main()
