# ----------------------------------------------------------------------------
# cell_models.sh : cell and SRAM models for netlist simulation
# ----------------------------------------------------------------------------
# Sourced. "cell_models DIR" copies the cell models into DIR and sets the
# array models to the SRAM model and the copies, all as absolute paths. On
# failure it prints the reason and returns 1.

cell_models() {
  local folder=$1
  local here cells group source_file flavour copy
  [[ $folder == /* ]] || folder=$PWD/$folder
  here=$(cd "$(dirname "${BASH_SOURCE[0]}")/.." && pwd)
  models=("$here/tb/fourstate_sram.sv")

  # The kit models only the RVT cells; LVT and SLVT copies are made here
  # with the suffix changed, since their function is the same.
  cells=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  if [[ ! -d $cells ]]; then
    echo "cell models not found under FLOW_HOME ($cells)"
    return 1
  fi
  mkdir -p "$folder"
  for group in AO INVBUF OA SEQ SIMPLE empty; do
    source_file=$(ls "$cells"/asap7sc7p5t_${group}_RVT_TT_*.v "$cells/$group.v" 2>/dev/null | head -1)
    if [[ ! -f $source_file ]]; then
      echo "no $group cell models in $cells"
      return 1
    fi
    for flavour in R L SL; do
      copy=$folder/${group}_${flavour}.v
      sed "s/_ASAP7_75t_R\\b/_ASAP7_75t_${flavour}/g" "$source_file" > "$copy"
      models+=("$copy")
    done
  done
}
