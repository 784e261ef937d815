#!/bin/sh
# writes the content digest of the files given to the stamp file, touching it only when the digest changes
set -e
stamp=$1
shift
folder=$(dirname "$stamp")
mkdir -p "$folder"

# files in the stamp's own folder go by their name there, so that a copied build folder keeps its stamps;
# the digests go to a file of this process alone, so that steps that run side by side never read a half-written one
for file in "$@"; do
  case $file in
    "$folder"/*) (cd "$folder" && sha256sum "${file#"$folder"/}") ;;
    *) sha256sum "$file" ;;
  esac
done > "$stamp.new.$$"

if cmp -s "$stamp.new.$$" "$stamp"; then
  rm "$stamp.new.$$"
elif [ -e "$stamp" ]; then
  mv "$stamp.new.$$" "$stamp"
else
  # A new stamp takes the date of its newest input in its own folder, or 1970 without one, so that outputs made
  # before the stamp existed are kept unless the build folder's own dates say they are out of date.
  mv "$stamp.new.$$" "$stamp"
  touch -d @0 "$stamp"
  for file in "$@"; do
    case $file in
      "$folder"/*) if [ "$file" -nt "$stamp" ]; then touch -r "$file" "$stamp"; fi ;;
    esac
  done
fi
