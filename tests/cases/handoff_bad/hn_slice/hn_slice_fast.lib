library (hn_slice_fast) {
  nom_process : 1.0;
  nom_temperature : 0.0;
  nom_voltage : 0.77;
}
