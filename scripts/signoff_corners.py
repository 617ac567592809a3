#!/usr/bin/env python3
"""Corners and modes of a sign-off configuration, with each corner's Liberty files."""
import argparse
import glob
import os
import sys
import tomllib


def load(path):
    with open(path, 'rb') as handle:
        config = tomllib.load(handle)
    included = config.get('include', [])
    for name in [included] if isinstance(included, str) else included:
        extra = load(name)
        for key in ('corner', 'mode', 'macro'):
            config.setdefault(key, [])
            config[key] = extra.get(key, []) + config[key]
    return config


def expand(path):
    return os.path.expandvars(path)


def fail(text):
    print(f'signoff_corners: {text}', file=sys.stderr)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('config')
    parser.add_argument('--platform-dir', required=True)
    args = parser.parse_args()

    os.environ.setdefault('PDK_ROOT', '/opt/pdk')
    try:
        config = load(args.config)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f'{args.config} could not be read: {error}')
    macros = [macro['name'] for macro in config.get('macro', [])]

    # Entries of one corner name are merged: the limits give the role, the
    # configuration the extra views
    corners = {}
    for corner in config.get('corner', []):
        corners.setdefault(corner['name'], {}).update(corner)
    if not corners:
        fail(f'{args.config} names no corner')

    for name, corner in corners.items():
        libraries = [f'{args.platform_dir}/lib/sg13g2_stdcell_{name}.lib']
        libraries += [expand(path) for path in corner.get('extra_lib', [])]

        # The kit characterizes its SRAMs at the corners' process and
        # voltage, but at -55 C for the fast one, so the temperature is left
        # open
        process, voltage = name.split('_')[:2]
        for macro in macros:
            pattern = expand(f'$PDK_ROOT/ihp-sg13g2/libs.ref/*/lib/{macro}_{process}_{voltage}_*.lib')
            found = sorted(glob.glob(pattern))
            if len(found) != 1:
                fail(f'{len(found)} Liberty files match {pattern}')
            libraries += found

        for library in libraries:
            if not os.path.isfile(library):
                fail(f'{library} of corner {name} does not exist')
        print('corner', name, corner.get('role', '-'), *libraries)

    modes = config.get('mode', [])
    if not modes:
        fail(f'{args.config} names no mode')
    for mode in modes:
        print('mode', mode['name'], *mode['sdc'])


if __name__ == '__main__':
    main()
